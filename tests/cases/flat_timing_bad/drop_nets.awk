# Every hundredth net of a SPEF loses its parasitics
/^\*D_NET / {
    count++
    dropping = (count % 100 == 0)
}
!dropping {
    print
}
/^\*END/ {
    dropping = 0
}
