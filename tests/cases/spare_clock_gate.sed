s/ ( spare_update0_flop_0 CLK )//
s/( u_region\.g_entry\\\[41\\\]\.u_gate\.u_icg GCLK )/& ( spare_update0_flop_0 CLK )/
