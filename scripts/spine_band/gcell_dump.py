# Capacity and usage of every GCell and routing layer
import os

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["DB_PATH"])
block = db.getChip().getBlock()
tech = db.getTech()
grid = block.getGCellGrid()
xs = grid.getGridX()
ys = grid.getGridY()
layers = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
with open(os.environ["OUT_PATH"], "w") as out:
    out.write("layer,ix,iy,x_um,y_um,capacity,usage\n")
    for name in layers:
        layer = tech.findLayer(name)
        for ix in range(len(xs)):
            for iy in range(len(ys)):
                capacity = grid.getCapacity(layer, ix, iy)
                usage = grid.getUsage(layer, ix, iy)
                if capacity or usage:
                    out.write("%s,%d,%d,%.1f,%.1f,%d,%d\n" % (name, ix, iy, xs[ix] / 1000, ys[iy] / 1000, capacity, usage))
print("gcells", len(xs), "x", len(ys))
