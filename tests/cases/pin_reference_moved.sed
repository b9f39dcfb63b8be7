/^ *- upd_valid /,/;/s/FIXED ( 6156 42 )/FIXED ( 6204 42 )/
