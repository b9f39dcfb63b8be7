s/^DIEAREA .*;$/DIEAREA ( @X0@ @Y0@ ) ( @X1@ @Y1@ ) ;/
