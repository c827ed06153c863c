"""Streams a DEF to GDS with the kit's cell and SRAM layouts: klayout -zz -r scripts/gds.py -rd def_file=D -rd gds_file=G"""
import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def view(kind, name):
    """The platform's copy of a kit view where it has one, as sign-off reads."""
    copy = os.path.join(platform, kind, name)
    if os.path.exists(copy):
        return copy
    return os.path.join(kit, "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell", kind, name)


technology = pya.Technology()
technology.load(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyt"))

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")] + [view("lef", name + ".lef") for name in srams]
lefdef.read_lef_with_def = False
lefdef.map_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [view("gds", "sg13g2_stdcell.gds")] + [view("gds", name + ".gds") for name in srams]

layout = pya.Layout()
layout.read(def_file, options)

# no time stamps, so that a layout streams to the same bytes every time
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
