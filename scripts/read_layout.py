import os
from pathlib import Path

import odb

LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
TECH_LEF = "asap7_tech_1x_201209"
CELL_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a" for vt in ("L", "SL", "R")]
MACRO_LEFS = ["fakeram_256x128", "fakeram7_256x256", "fakeregfile_64x64", "fakeram7_64x256"]


def read_database(def_file):
    db = odb.dbDatabase.create()
    for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS:
        odb.read_lef(db, str(LEF_DIR / f"{name}.lef"))
    if odb.read_def(db.getTech(), str(def_file)) is None or db.getChip() is None:
        raise RuntimeError(f"{def_file} could not be read")
    return db


def read_block(def_file):
    return read_database(def_file).getChip().getBlock()
