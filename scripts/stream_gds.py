#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
SRAM_MACROS = ["fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x256"]
CELL_GDS = [PLATFORM / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
LEFS = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"] + \
    [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [PLATFORM / "lef" / f"{macro}.lef" for macro in SRAM_MACROS]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stream_gds.py FINAL.def FINAL.gds WORK_DIR")
    def_path, gds_path, work = (Path(arg).resolve() for arg in sys.argv[1:])
    work.mkdir(parents=True, exist_ok=True)
    for path in [def_path, *CELL_GDS, *LEFS]:
        if not path.is_file():
            sys.exit(f"stream_gds: {path} is missing")

    # The technology file names its LEFs relative to the DEF's folder, and a
    # DEF streamed from elsewhere silently loses its vias. The run-time copy
    # names every LEF by its absolute path.
    template = (PLATFORM / "KLayout" / "asap7.lyt").read_text()
    lef_lines = "".join(f"<lef-files>{path}</lef-files>" for path in LEFS)
    technology, count = re.subn(r"<lef-files>[^<]*</lef-files>", lef_lines, template, count=1)
    if count != 1:
        sys.exit("stream_gds: the platform's technology file names no LEF")
    technology_path = work / "asap7.lyt"
    technology_path.write_text(technology)

    # the fakeram macros ship no layout and stay empty cells
    environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram7_.*")
    command = ["klayout", "-zz",
               "-rd", "design_name=gnf_engine",
               "-rd", f"in_def={def_path}",
               "-rd", f"in_files={' '.join(str(path) for path in CELL_GDS)}",
               "-rd", "seal_file=",
               "-rd", f"out_file={gds_path}",
               "-rd", f"tech_file={technology_path}",
               "-rd", "layer_map=",
               "-r", str(FLOW_HOME / "util" / "def2stream.py")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "stream.log").write_text(log)
    print(log[-3000:])
    if result.returncode != 0 or "[ERROR]" in log:
        sys.exit(f"stream_gds: klayout failed with exit code {result.returncode}, see {work / 'stream.log'}")

    # the stream holds every placed cell and every via of the routed nets
    text = def_path.read_text(errors="replace")
    components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets is None:
        sys.exit(f"stream_gds: {def_path} has no NETS section")
    routed_vias = len(re.findall(r"\)\s+(?!NEW\b|RECT\b|MASK\b|\()[A-Za-z_]\w*", nets.group(1)))

    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.cell("gnf_engine")
    if top is None:
        sys.exit("stream_gds: no gnf_engine cell in the stream")
    instances = 0
    via_instances = 0
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.upper().startswith("VIA"):
            via_instances += instance.size()
        else:
            instances += instance.size()
    figures = [f"cell instances {instances} (DEF components {components})",
               f"via instances {via_instances} (vias on routed nets in the DEF {routed_vias})"]
    print("\n".join(figures))
    (work / "stream_figures.txt").write_text("\n".join(figures) + "\n")
    if instances != components:
        sys.exit(f"stream_gds: {instances} cell instances in the stream against {components} in the DEF")
    if routed_vias == 0:
        sys.exit(f"stream_gds: {def_path} has no routed signal vias")
    if via_instances < routed_vias:
        sys.exit(f"stream_gds: {via_instances} vias in the stream against {routed_vias} on routed nets, so vias were lost")


if __name__ == "__main__":
    main()
