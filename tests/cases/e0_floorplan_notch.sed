s/^DIEAREA .*;$/DIEAREA ( @X0@ @Y0@ ) ( @X0@ @Y1@ ) ( @XI@ @Y1@ ) ( @XI@ @YN@ ) ( @X1@ @YN@ ) ( @X1@ @Y0@ ) ;/
