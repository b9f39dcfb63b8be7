s/^DIEAREA .*;$/DIEAREA ( @X0@ @Y0@ ) ( @X0@ @YI@ ) ( @XI@ @YI@ ) ( @XI@ @Y1@ ) ( @X1@ @Y1@ ) ( @X1@ @Y0@ ) ;/
