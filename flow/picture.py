#!/usr/bin/env python3
# Layout picture of one level

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def congestion_script(gcells, floor):
    return [
        "# Load the router's gcell capacities and usage into the grid of the DEF",
        "set grid [[ord::get_db_block] getGCellGrid]",
        f"set file [open {gcells}]",
        "lassign [gets $file] - columns rows",
        "if {$grid eq \"NULL\" || [llength [$grid getGridX]] != $columns || [llength [$grid getGridY]] != $rows} {",
        "  error \"the DEF's gcell grid differs from the route's\"",
        "}",
        "set tech [ord::get_db_tech]",
        "while {[gets $file line] >= 0} {",
        "  set values [lassign $line name y kind]",
        "  set layer [$tech findLayer $name]",
        "  set setter [expr {$kind eq \"capacity\" ? \"setCapacity\" : \"setUsage\"}]",
        "  set x 0",
        "  foreach value $values {",
        "    $grid $setter $layer $x $y $value",
        "    incr x",
        "  }",
        "}",
        "close $file",
        "",
        "# Clear the layers that blocks and macros fill with their own blockages,",
        "# which would read as full",
        "set block [ord::get_db_block]",
        "foreach inst [$block getInsts] {",
        "  if {![[$inst getMaster] isBlock]} {",
        "    continue",
        "  }",
        "  set box [$inst getBBox]",
        "  set x_low [$grid getXIdx [expr {[$box xMin] + 1}]]",
        "  set x_high [$grid getXIdx [expr {[$box xMax] - 1}]]",
        "  set y_low [$grid getYIdx [expr {[$box yMin] + 1}]]",
        "  set y_high [$grid getYIdx [expr {[$box yMax] - 1}]]",
        "  foreach layer [$tech getLayers] {",
        "    if {[$layer getRoutingLevel] == 0} {",
        "      continue",
        "    }",
        "    for {set y $y_low} {$y <= $y_high} {incr y} {",
        "      for {set x $x_low} {$x <= $x_high} {incr x} {",
        "        if {[$grid getCapacity $layer $x $y] > 0 && [$grid getUsage $layer $x $y] == [$grid getCapacity $layer $x $y]} {",
        "          $grid setUsage $layer $x $y 0",
        "        }",
        "      }",
        "    }",
        "  }",
        "}",
        "",
        "# Show the heat map alone over the outlines of blocks and macros",
        'gui::set_display_controls "Layers/*" visible false',
        'gui::set_display_controls "Instances/StdCells/*" visible false',
        'gui::set_display_controls "Heat Maps/Routing Congestion" visible true',
        f"gui::set_heatmap Routing DisplayMin {floor}",
        "gui::set_heatmap Routing ShowLegend 1",
        "gui::set_heatmap Routing rebuild",
        "",
        "# Stop if the map took no values",
        "gui::dump_heatmap Routing [file join [pwd] heatmap.csv]",
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--congestion", help="gcell capacities and usage of a global route, drawn as a heat map")
    parser.add_argument("--congestion-floor", type=float, default=70.0,
                        help="usage in percent of capacity below which the heat map stays clear")
    args = parser.parse_args()

    if args.congestion and not Path(args.congestion).exists():
        print(f"picture: {args.congestion} missing")
        return 1

    # Leave out the rails and lower straps, which would hide the cells at
    # this scale. The batch viewer takes no display settings, so they go
    # from a copy.
    lines = []
    in_special = False
    first_wire = False
    for line in Path(args.def_file).read_text().splitlines():
        if line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        if in_special and line.lstrip().startswith("- "):
            first_wire = True
        elif in_special and re.search(r"\b(M[1-6]|via[1-5]_\w*)\b", line):
            if line.rstrip().endswith(";"):
                lines.append("      ;")
            continue
        elif in_special and first_wire and line.lstrip().startswith(("NEW", "+ ROUTED")):
            # The first wire kept opens the net's routing.
            line = re.sub(r"^(\s*)(NEW|\+ ROUTED)", r"\1+ ROUTED", line)
            first_wire = False
        lines.append(line)
    work = Path(tempfile.mkdtemp(prefix="picture_"))
    (work / "layout.def").write_text("\n".join(lines) + "\n")

    script = [f"read_lef {Path(lef).resolve()}" for lef in args.lef]
    script.append(f"read_def {work / 'layout.def'}")
    image = Path(args.out).resolve()
    if args.congestion:
        # The heat maps are drawn only by the viewer's own window, which the
        # batch mode lacks, so the viewer runs offscreen and ends the script
        # itself. Its window does not frame the die, so the die is named.
        body = congestion_script(Path(args.congestion).resolve(), args.congestion_floor)
        body += [
            "set block [ord::get_db_block]",
            "set die [$block getDieArea]",
            "set dbu [expr {double([$block getDbUnitsPerMicron])}]",
            "set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]",
            f"save_image -width {args.width} -area $area {image}",
        ]
        # An error would leave the window open, so each one ends the run.
        script += ["if {[catch {"] + [f"  {line}" for line in body] + [
            "} message]} {", '  puts "picture: $message"', "  exit 1", "}", "exit"]
        command = [args.openroad, "-gui", "-no_init", str(work / "picture.tcl")]
    else:
        script.append(f"save_image -width {args.width} {image}")
        command = [args.openroad, "-no_init", "-exit", str(work / "picture.tcl")]
    (work / "picture.tcl").write_text("\n".join(script) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    print(f"picture: {args.def_file} into {args.out}")
    if Path(args.out).exists():
        Path(args.out).unlink()
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, cwd=work, timeout=900)
    except subprocess.TimeoutExpired:
        result = subprocess.CompletedProcess(command, 1, "", "timed out after 900 s")
    for path in work.iterdir():
        path.unlink()
    work.rmdir()
    if result.returncode != 0 or not Path(args.out).exists():
        print(result.stdout[-2000:])
        print(result.stderr[-2000:])
        print("picture: failed")
        return 1
    print(f"picture: wrote {args.out}, {Path(args.out).stat().st_size // 1024} kB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
