s/( spare_update0_flop_0 \(SI\|QN\) )/( swapped_spare \1 )/
s/( u_write_queue\.key_q\\\[14\\\]\\\[9\\\]\$_SDFFE_PP0P_ \(SI\|QN\) )/( spare_update0_flop_0 \1 )/
s/( swapped_spare \(SI\|QN\) )/( u_write_queue.key_q\\[14\\]\\[9\\]$_SDFFE_PP0P_ \1 )/
