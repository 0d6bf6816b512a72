# a plain fill cell wider than the fill step's own, south-west in the core
fill = odb.dbInst_create(block, block.getDataBase().findMaster("sg13g2_fill_8"), "wide_fill")
row = min(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
fill.setLocation(row.getBBox().xMin(), row.getBBox().yMin())
fill.setPlacementStatus("PLACED")
