/ _12982_ (/,/;/s/\.C(spare_apblogic1_low)/.C(net2554)/
