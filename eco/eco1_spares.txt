# Spares that release 1.2's ECO takes, in the order eco/eco1.tcl takes them:
# instance, cell, use
spare_engine_11 sg13g2_dfrbp_1 rebuild fault register
spare_engine_5 sg13g2_inv_1 fallback_build inverted
spare_engine_4 sg13g2_inv_1 VALIDATE phase inverted
spare_engine_21 sg13g2_a21oi_1 fault held or set
spare_engine_9 sg13g2_a21oi_1 fault cleared by the invalidation
spare_engine_0 sg13g2_nand2_1 rebuild_done gated by the fault
spare_engine_16 sg13g2_inv_1 rebuild_done gated by the fault
spare_engine_1 sg13g2_nand2_1 discard
spare_engine_13 sg13g2_nand2_1 stamps_changed set by a discard
spare_engine_17 sg13g2_inv_1 stamps_changed set by a discard
spare_engine_12 sg13g2_nand2_1 tag_write_valid gated by the fault
spare_engine_28 sg13g2_inv_1 tag_write_valid gated by the fault
