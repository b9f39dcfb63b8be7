s/( PIN scan_en )/& ( spare_update0_inv_0 Y )/
