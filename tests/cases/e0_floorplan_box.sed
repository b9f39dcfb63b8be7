s/^DIEAREA .*;$/DIEAREA ( @X0@ @Y0@ ) ( @X0@ @Y2@ ) ( @XI@ @Y2@ ) ( @XI@ @YI@ ) ( @X1@ @YI@ ) ( @X1@ @Y0@ ) ;/
