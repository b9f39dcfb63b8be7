s/spare_/spore_/g
