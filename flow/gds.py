import os
import re
import sys

import pya

# SETTINGS
# Run as: klayout -zz -r flow/gds.py, from the repository's root. NAREW_BUILD names the
# build folder that holds final.def, as for the flow stages.
build_dir = os.path.abspath(os.environ.get("NAREW_BUILD", "build/flow"))
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform_dir = os.path.join(flow_home, "platforms", "asap7")
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds  # noqa: E402


# KLayout turns sys.exit with a message into exit status 0.
def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def tcl_list(name):
    with open("flow/settings.tcl") as settings:
        match = re.search(r"^set %s \{([^}]*)\}" % name, settings.read(), re.M)
    if not match:
        fail("%s not found in flow/settings.tcl" % name)
    return match.group(1).split()


vt_flavors = tcl_list("vt_flavors")
macro_masters = tcl_list("macro_masters")
in_def = os.path.join(build_dir, "final.def")
out_gds = os.path.join(build_dir, "final.gds")
if not os.path.isfile(in_def):
    fail("no DEF %s" % in_def)
with open(in_def) as def_file:
    design_name = re.search(r"^DESIGN (\S+) ;", def_file.read(), re.M).group(1)

# TECHNOLOGY FILE
# A run-time copy of the platform's .lyt with absolute LEF paths. KLayout reads a .lyt's
# LEF paths from the DEF's folder, and a stream that misses them loses its vias.
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vt_flavors]
lef_files += [os.path.join(platform_dir, "lef", "%s.lef" % macro) for macro in macro_masters]
gds_files = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in vt_flavors]
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        fail("missing %s" % path)

with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as template:
    technology = template.read()
technology = re.sub(r"<lef-files>.*?</lef-files>",
                    "".join("<lef-files>%s</lef-files>" % path for path in lef_files), technology)
tech_file = os.path.join(build_dir, "gds_klayout.lyt")
with open(tech_file, "w") as lyt:
    lyt.write(technology)

# STREAM
# The platform's layer map is the one inside its .lyt. The macros have no layout in the
# platform, so their cells stay empty and are black boxes to the decks.
errors = merge_gds(pya, tech_file, "", in_def, design_name, " ".join(gds_files), "", out_gds,
                   allow_empty="|".join(re.escape(macro) + "$" for macro in macro_masters))
if errors:
    fail("%d errors in the merge" % errors)

# CHECK
# Every DEF component is an instance in the top cell, and the routing has its vias.
with open(in_def) as def_file:
    components = int(re.search(r"^COMPONENTS (\d+) ;", def_file.read(), re.M).group(1))
layout = pya.Layout()
layout.read(out_gds)
top = layout.cell(design_name)
instances = 0
vias = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        vias += instance.size()
    else:
        instances += instance.size()
print("GDS %s: %d cell instances for %d components, %d via instances" % (out_gds, instances, components, vias))
if instances != components:
    fail("instance count differs from the DEF")
if vias == 0:
    fail("no vias in the top cell")
