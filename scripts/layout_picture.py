# ----------------------------------------------------------------------------
# layout_picture.py  Picture of a placed DEF
# ----------------------------------------------------------------------------

import os
import sys

from openroad import Design, Tech

definition, picture = sys.argv[1], sys.argv[2]
kit = os.environ.get("PLATFORM_DIR", os.path.join(os.environ["FLOW_HOME"], "platforms/asap7"))

tech = Tech()
tech.readLef(os.path.join(kit, "lef/asap7_tech_1x_201209.lef"))
for name in sorted(os.listdir(os.path.join(kit, "lef"))):
    if name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile")):
        tech.readLef(os.path.join(kit, "lef", name))

design = Design(tech)
design.readDef(definition)

# Cells, macros and pins, without the supply wires and routing tracks
options = " ".join(f"-display_option {{{{{option}}} false}}"
                   for option in ("Nets/Power", "Nets/Ground", "Tracks/Pref", "Tracks/Non Pref"))
design.evalTclString(f"save_image -resolution 0.25 {options} {{{picture}}}")
