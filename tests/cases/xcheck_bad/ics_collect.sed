# The output buffer's read pointer loses its reset
/^      read_pointer <= '0;$/d
