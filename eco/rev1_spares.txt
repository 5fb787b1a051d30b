spare_00_nand2_0
spare_00_inv_0
spare_00_oai21_0
