s/^\( *- region_table \)(.* + TYPE FENCE ;$/\1( @X0@ @Y0@ ) ( @X1@ @YI@ ) + TYPE FENCE ;/
