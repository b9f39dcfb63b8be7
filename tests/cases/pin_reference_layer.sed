/^ *- lkp_valid /,/;/s/LAYER M4 /LAYER M6 /
