# Copy of a stage database with its highest hold<N> renamed hold1, for area_port_reused_name.case
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
holds = [inst for inst in block.getInsts() if re.match(r"^hold\d+$", inst.getName())]
if not holds or block.findInst("hold1") is not None:
    sys.exit("rename_hold: no hold buffer to rename, or hold1 exists")
newest = max(holds, key=lambda inst: int(inst.getName()[4:]))
newest.rename("hold1")
odb.write_db(db, sys.argv[2])
