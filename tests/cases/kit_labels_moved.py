# $PYTHON_EXE tests/cases/kit_labels_moved.py GDS OUTPUT.gds KIT.gds... runs scripts/kit_labels.py
# with the first cell that it copies given one polygon moved by 10 database units, which the
# script must find when it reads its output back
import runpy
import sys
from pathlib import Path

import klayout.db as db

copy_shapes = db.Cell.copy_shapes
moved = []


def copy_and_move(self, source):
    copy_shapes(self, source)
    if moved:
        return
    layout = self.layout()
    for index in layout.layer_indexes():
        shapes = list(self.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths))
        if shapes:
            info = layout.get_info(index)
            print(f"moved: {self.name} {info.layer}/{info.datatype} {shapes[0]} by 10 dbu")
            shapes[0].transform(db.Trans(10, 0))
            moved.append(self.name)
            return


db.Cell.copy_shapes = copy_and_move
script = Path(__file__).resolve().parents[2] / "scripts/kit_labels.py"
sys.argv = [str(script)] + sys.argv[1:]
runpy.run_path(str(script), run_name="__main__")
