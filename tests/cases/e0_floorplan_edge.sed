/^ *- pred_hit /,/;/{
s/LAYER \([A-Z0-9]*\) .*/LAYER \1 ( -12 -84 ) ( 12 0 )/
s/\(FIXED\|PLACED\) ( -*[0-9]* -*[0-9]* ) [A-Z]* ;/\1 ( @XM@ @Y1@ ) N ;/
}
