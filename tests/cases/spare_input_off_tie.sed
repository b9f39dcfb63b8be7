s/ ( spare_update0_nand2_0 A )//
s/( PIN scan_en )/& ( spare_update0_nand2_0 A )/
