# Extraction of a routed DEF
"""Extract a routed DEF with the kit's OpenRCX rules and write its SPEF.

A small Tcl script is written beside the SPEF and run in OpenROAD. It reads
the technology, cell and macro LEFs named by the technology set-up, the DEF,
and extracts with the rules given. The kit's technology LEF gives the cut
layers no resistance, so the via resistances of the technology set-up, which
are the kit's own, are set on the cut layers first, as sign-off does.
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

SCRIPT = """\
# Written by scripts/extract_rc.py for one extraction
source {tech_dir}/tech.tcl
set_thread_count {threads}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {{
    read_lef $lef
}}
read_def {def_file}
{via_resistances}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
puts "extract_rc: wrote {spef}"
"""


def read_via_resistances(rc_file):
    """Return [(cut layer, ohms)] from the set_layer_rc -via lines, whose unit is kilohm."""
    vias = []
    for line in rc_file.read_text().splitlines():
        match = re.match(r"^set_layer_rc -via (\S+) -resistance (\S+)\s*$", line)
        if match:
            vias.append((match.group(1), 1000.0 * float(match.group(2))))
        elif line.startswith("set_layer_rc -via"):
            raise ValueError(f"unparsed line in {rc_file}: {line}")
    if not vias:
        raise ValueError(f"no via resistance in {rc_file}")
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="routed DEF")
    parser.add_argument("--tech", required=True, type=pathlib.Path, help="technology set-up folder")
    parser.add_argument("--rules", required=True, type=pathlib.Path, help="OpenRCX rules of the kit")
    parser.add_argument("--spef", required=True, type=pathlib.Path, help="SPEF to write")
    parser.add_argument("--openroad", default="openroad", help="OpenROAD command")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    # Check the inputs
    rc_file = args.tech / "rc.tcl"
    for path in (args.def_file, args.tech / "tech.tcl", rc_file, args.rules):
        if not path.is_file():
            print(f"extract_rc: missing file {path}")
            sys.exit(1)
    try:
        vias = read_via_resistances(rc_file)
    except ValueError as error:
        print(f"extract_rc: {error}")
        sys.exit(1)
    print("extract_rc: via resistance " + ", ".join(f"{layer} {ohms:.1f} ohm" for layer, ohms in vias))

    # Write and run the extraction script
    args.spef.parent.mkdir(parents=True, exist_ok=True)
    script = args.spef.with_suffix(".tcl")
    log = args.spef.with_suffix(".log")
    script.write_text(SCRIPT.format(tech_dir=args.tech.resolve(), threads=args.threads,
                                    def_file=args.def_file.resolve(), rules=args.rules.resolve(),
                                    spef=args.spef.resolve(),
                                    via_resistances="\n".join(
                                        f"[[ord::get_db_tech] findLayer {layer}] setResistance {ohms}"
                                        for layer, ohms in vias)))
    args.spef.unlink(missing_ok=True)
    command = [*shlex.split(args.openroad), "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)]
    print(f"extract_rc: extracting {args.def_file} with {args.rules.name}, log in {log}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or "[ERROR" in text or not args.spef.is_file():
        print(text[-2000:])
        print(f"extract_rc: extraction failed (exit {result.returncode})")
        args.spef.unlink(missing_ok=True)
        sys.exit(1)
    for line in text.splitlines():
        if "RCX-0045" in line or "RCX-0443" in line:
            print(f"extract_rc: {line.strip()}")
    print(f"extract_rc: wrote {args.spef}")


if __name__ == "__main__":
    main()
