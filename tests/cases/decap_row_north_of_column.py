# a row north of the west memory column, which is neither band, spine nor lane channel
rows = block.getRows()
site = rows[0].getSite()
west = min(row.getBBox().xMin() for row in rows)
top = max(row.getBBox().yMax() for row in rows)
column = min(inst.getBBox().xMax() for inst in block.getInsts() if inst.getMaster().isBlock())
odb.dbRow_create(block, "north_row", site, west, top, "R0", "HORIZONTAL", (column - west) // site.getWidth(),
                 site.getWidth())
