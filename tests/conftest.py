import json
import os
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]

# the base grade's configuration, as make passes it, for runs of pytest outside make
os.environ.setdefault("FLOW_CONFIG", "ufp")
os.environ.setdefault("FLOW_MACROS", " ".join(json.loads((ROOT / "design.json").read_text())["macros"]))
