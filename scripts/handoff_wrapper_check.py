#!/usr/bin/env python3
"""Times each corner's Liberty model in a bare wrapper against the block's own port slack from sign-off."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
RESETS = {"rst_n", "reg_rst_n"}
CLOCKS = {"clk", "reg_clk"}
CHECKS = (("input", "max", "input setup"), ("input", "min", "input hold"),
          ("output", "max", "output setup"), ("output", "min", "output hold"))


class CannotRun(Exception):
    pass


def module_ports(netlist):
    """[(direction, range or '', name)] of the first module, from its declarations."""
    ports = []
    with open(netlist) as verilog:
        for line in verilog:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([\w$]+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|endmodule|\w+\s+[\\\w])", line) and ports:
                break
    if not ports:
        raise CannotRun(f"no port declarations in {netlist}")
    return ports


def write_wrapper(ports, design, path):
    names = ", ".join(name for _, _, name in ports)
    lines = [f"module {design}_wrapper ({names});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {design} u_{design} (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def commands(sdc_text):
    """The SDC's commands, continuation lines joined."""
    joined = re.sub(r"\\\n\s*", " ", sdc_text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def wrapper_sdc(view, references, design):
    """The view's port constraints for the wrapper, each budget moved by the reference arrival."""
    out = [f"current_design {design}_wrapper"]
    delays = 0
    for command in commands(view):
        word = command.split()[0]
        if word == "current_design" or "get_pins" in command and word not in ("set_input_delay", "set_output_delay") \
                or "get_lib_cells" in command:
            continue
        if word in ("set_input_delay", "set_output_delay"):
            match = re.match(r"(set_\w+_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) (.*?)"
                             r"(-reference_pin \[get_pins \{[^}]*\}\] )?(\[get_ports .*\])$", command)
            if not match:
                raise CannotRun(f"unread port delay: {command}")
            kind, value, clock, side, flags, reference, ports = match.groups()
            if reference:
                # The pessimistic side of the reference register's arrival: late for data
                # that comes in, early for the outside register that captures
                early, late = references[clock]
                if kind == "set_input_delay":
                    shift = late if side == "-max" else early
                else:
                    shift = -early if side == "-max" else -late
            else:
                shift = 0.0
            out.append(f"{kind} {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}] {side} {flags}{ports}")
            delays += 1
            continue
        out.append(command)
    if not delays:
        raise CannotRun("the SDC view holds no port delay")
    out += [f"set_timing_derate -cell_delay -early 1.0 [get_cells u_{design}]",
            f"set_timing_derate -cell_delay -late 1.0 [get_cells u_{design}]", ""]
    return "\n".join(out)


STA_SCRIPT = """\
read_liberty {driver_lib}
read_liberty {model}
read_verilog {wrapper}
link_design {design}_wrapper
read_sdc {sdc}
set data_inputs {{}}
foreach port [all_inputs] {{
  if {{[get_name $port] ni {{{skip}}}}} {{ lappend data_inputs $port }}
}}
# A search frees the paths of the one before, so each is read out at once.
foreach side {{max min}} {{
  foreach kind {{input output}} {{
    if {{$kind eq "input"}} {{
      set paths [find_timing_paths -from $data_inputs -path_delay $side -group_path_count 1]
    }} else {{
      set paths [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1]
    }}
    foreach path $paths {{
      puts [join [list port $kind $side [get_property $path slack] \\
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \\t]
    }}
  }}
}}
puts "wrapper done"
"""


def read_ports(lines):
    """{(kind, side): (slack ps, start, end)}, the worst of each kind."""
    worst = {}
    for line in lines:
        words = line.rstrip("\n").split("\t")
        if words[0] != "port":
            continue
        if len(words) != 6:
            raise CannotRun(f"unread line: {line!r}")
        kind, side, slack, start, end = words[1], words[2], float(words[3]), words[4], words[5]
        if (kind, side) not in worst or slack < worst[(kind, side)][0]:
            worst[(kind, side)] = (slack, start, end)
    return worst


def signoff_ports(facts):
    """The block's worst port slack from sign-off's per-endpoint facts, in ps. An input
    path counts where it is the endpoint's worst."""
    worst = {}
    references = {}
    ended = False
    with open(facts) as tsv:
        for line in tsv:
            words = line.rstrip("\n").split("\t")
            if words[0] == "reference" and len(words) == 4:
                references[words[1]] = words[2]
            elif words[0] == "end":
                ended = True
            if words[0] != "slack" or len(words) != 7:
                continue
            side, role, at_port, slack, end, start = words[1], words[2], words[3], float(words[4]) * 1000, words[5], words[6]
            if at_port == "1" and role.startswith("output"):
                key = ("output", side)
                pair = (end, start)
            elif "/" not in start and start not in RESETS | CLOCKS and role in ("setup", "hold"):
                key = ("input", side)
                pair = (start, end)
            else:
                continue
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, *pair)
    if not ended or len(worst) != 4 or len(references) != 2:
        raise CannotRun(f"{facts}: incomplete ({len(worst)} port figures, {len(references)} references)")
    return worst, references


def read_references(path):
    """{clock: (early, late)} arrival in ps at sign-off's reference register."""
    references = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "reference":
            references[words[1]] = (float(words[3]), float(words[4]))
    if len(references) != 2:
        raise CannotRun(f"{path}: no reference arrivals")
    return references


def cause(check, to_signoff, to_block):
    """Why the model's slack differs from sign-off's, from its distance to both block figures."""
    if abs(to_signoff) <= 1.0:
        return "equal within 1 ps"
    if check.startswith("output"):
        side = "late" if check == "output setup" else "early"
        return (f"sign-off takes the reference register's {side} arrival, the wrapper the other; "
                f"model {to_block:+.1f} to the layout tool")
    return f"no common-path credit between reference and capturing register; model {to_block:+.1f} to the layout tool"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--netlist", required=True, help="the block's final netlist")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder, with func/CORNER/sta.tsv")
    parser.add_argument("--timing", help="the block's own port timing, CORNER.tsv (default: HANDOFF/timing)")
    parser.add_argument("--design", default="rxsec")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps the model may be optimistic by")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    handoff = Path(args.handoff)
    timing = Path(args.timing) if args.timing else handoff / "timing"
    work = handoff / "wrapper"
    work.mkdir(parents=True, exist_ok=True)
    rows = []
    failed = False
    try:
        wrapper = work / f"{args.design}_wrapper.v"
        write_wrapper(module_ports(args.netlist), args.design, wrapper)
        view = (handoff / f"{args.design}_func.sdc").read_text()
        for corner in CORNERS:
            signed, signoff_references = signoff_ports(Path(args.signoff_timing) / "func" / corner / "sta.tsv")
            references = read_references(timing / f"{corner}.tsv")
            flat = read_ports((timing / f"{corner}.tsv").read_text().splitlines())
            block_lines = (timing / f"{corner}.tsv").read_text()
            for clock, pin in signoff_references.items():
                if f"reference\t{clock}\t{pin}\t" not in block_lines:
                    raise CannotRun(f"{corner}: the block session's {clock} reference is not sign-off's {pin}")
            sdc = work / f"wrapper_{corner}.sdc"
            sdc.write_text(wrapper_sdc(view, references, args.design))
            driver_lib = next(line for line in (handoff / "libs" / f"{corner}.list").read_text().split()
                              if "INVBUF_RVT" in line)
            script = work / f"wrapper_{corner}.tcl"
            script.write_text(STA_SCRIPT.format(driver_lib=driver_lib, model=handoff / f"{args.design}_{corner}.lib",
                                                wrapper=wrapper, design=args.design, sdc=sdc,
                                                skip=" ".join(sorted(RESETS | CLOCKS))))
            log = work / f"wrapper_{corner}.log"
            with open(log, "w") as output:
                run = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", "4", "-exit", str(script)],
                                     stdout=output, stderr=subprocess.STDOUT, timeout=600)
            text = log.read_text()
            if run.returncode or "wrapper done" not in text or re.search(r"^(Error|\[ERROR)", text, re.M):
                raise CannotRun(f"{corner}: the timer failed, see {log}")
            model = read_ports(text.splitlines())
            if len(model) != 4:
                raise CannotRun(f"{corner}: the wrapper reports {len(model)} of 4 port figures, see {log}")
            for kind, side, check in CHECKS:
                block = signed[(kind, side)]
                own = flat[(kind, side)]
                lib = model[(kind, side)]
                difference = lib[0] - block[0]
                bad = difference > args.tolerance
                failed |= bad
                rows.append((corner, check, block[0], own[0], lib[0], difference,
                             ("FAIL: " if bad else "") + cause(check, lib[0] - block[0], lib[0] - own[0]), block[1], lib[1]))
    except (OSError, ValueError, KeyError, StopIteration, subprocess.TimeoutExpired, CannotRun) as error:
        print(f"wrapper check FAIL: cannot run: {error}")
        return 1

    header = ("Corner", "Check", "Sign-off", "Layout tool", "Liberty", "Lib - sign-off", "Port (sign-off)", "Port (Liberty)", "Cause")
    table = [header] + [(corner, check, f"{block:.1f}", f"{own:.1f}", f"{lib:.1f}", f"{difference:+.1f}", port,
                         lib_port.split("/")[-1], why)
                        for corner, check, block, own, lib, difference, why, port, lib_port in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    report = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    report.insert(1, "  ".join("-" * width for width in widths))
    (handoff / "wrapper_check.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print("Slack in ps, worst over the data ports (resets left out). Sign-off: its own figure for the block. "
          "Layout tool: the flat block against sign-off's reference register, read on the pessimistic side.")
    print(f"wrapper check PASS: no model is more than {args.tolerance:g} ps optimistic against sign-off" if not failed
          else f"wrapper check FAIL: a model is more than {args.tolerance:g} ps optimistic against sign-off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
