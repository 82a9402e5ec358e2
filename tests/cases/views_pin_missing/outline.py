# Run as: python3 outline.py FOLDER, for the die outline in cell prx as FOLDER/final.gds and FOLDER/views/prx.gds
import shutil
import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("prx")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 10.8, 8.64))
layout.write(str(folder / "final.gds"))
shutil.copyfile(folder / "final.gds", folder / "views" / "prx.gds")
