# ============================================================================
# stream.py : KLayout technology file and GDS merge for a final DEF
# ============================================================================

import os
import shutil
import subprocess
import sys

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")
build_dir = os.path.abspath(sys.argv[1])
design = sys.argv[2]

# KLayout reads every LEF beside the DEF, and a block's folder also holds its
# own abstracts, so the DEF is streamed from a folder of its own.
stream_dir = os.path.join(build_dir, "stream")
os.makedirs(stream_dir, exist_ok=True)
shutil.copy(os.path.join(build_dir, "6_final.def"), stream_dir)
lefs = [os.path.abspath(path) for path in sys.argv[3].split()]
gds_files = [os.path.abspath(path) for path in sys.argv[4].split()]
allow_empty = sys.argv[5]

# The technology file names its LEFs relative to the DEF's folder, or the
# merged GDS loses its vias with only a warning.
subprocess.run(
    [
        sys.executable,
        os.path.join(flow_home, "util", "generate_klayout_tech.py"),
        "--template", os.path.join(platform, "KLayout", "asap7.lyt"),
        "--output", os.path.join(stream_dir, "klayout.lyt"),
        "--lef-files", *lefs,
        "--reference-dir", stream_dir,
    ],
    check=True,
)

environment = dict(os.environ, GDS_ALLOW_EMPTY=allow_empty)
result = subprocess.run(
    [
        "klayout", "-zz",
        "-rd", f"design_name={design}",
        "-rd", f"in_def={os.path.join(stream_dir, '6_final.def')}",
        "-rd", f"in_files={' '.join(gds_files)}",
        "-rd", "seal_file=",
        "-rd", f"out_file={os.path.join(build_dir, '6_final.gds')}",
        "-rd", f"tech_file={os.path.join(stream_dir, 'klayout.lyt')}",
        "-rd", "layer_map=",
        "-r", os.path.join(flow_home, "util", "def2stream.py"),
    ],
    env=environment,
)
sys.exit(result.returncode)
