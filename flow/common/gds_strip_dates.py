import sys

import klayout.db as db

# KLayout writes the time of writing into every GDS cell, so two streams of one
# layout differ, and the top's sign-off compares the block's GDS by its hash.
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
