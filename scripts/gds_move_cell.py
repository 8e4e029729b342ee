import sys

import klayout.db as db

# source, target and top come from -rd, shift (um) is optional
shift_um = float(globals().get("shift", "3"))

layout = db.Layout()
layout.read(source)
cell = layout.cell(top)
if cell is None:
    print(f"gds_move_cell: {source} has no cell {top}", file=sys.stderr)
    raise SystemExit(1)

# the lowest, then westmost logic cell
logic = [instance for instance in cell.each_inst() if instance.cell.name.startswith("sg13g2_")
         and not any(word in instance.cell.name for word in ("fill", "decap", "antenna", "tie"))]
if not logic:
    print(f"gds_move_cell: {top} places no logic cell", file=sys.stderr)
    raise SystemExit(1)
instance = min(logic, key=lambda item: (item.bbox().bottom, item.bbox().left))
before = instance.bbox().to_dtype(layout.dbu)
instance.transform(db.DTrans(shift_um, 0.0))
layout.write(target)
print(f"gds_move_cell: {instance.cell.name} at ({before.left:.2f}, {before.bottom:.2f}) um moved {shift_um:g} um east")
