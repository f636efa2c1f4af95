#!/usr/bin/env python3
# ==============================================================================
# equiv.py : eqcheck run of the RTL against one netlist
# ==============================================================================
"""Writes the reference with gatesyn ref, takes the netlist (a Verilog file,
or an .odb written out by laypnr), fills in the job and runs eqcheck.
Exits 0 only when eqcheck exits 0 with the verdict EQUIVALENT."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from string import Template

HERE = os.path.dirname(os.path.abspath(__file__))
EXIT_MEANING = {
    1: "not equivalent",
    2: "no answer",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the tool could not run",
}


class Failed(Exception):
    pass


def run(command, log_path, cwd=None, timeout=None, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Failed(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failed(f"{command[0]} ran past {timeout} s, see {log_path}")
    return result.returncode


def tail(path, count=15):
    with open(path, errors="replace") as text:
        return "".join(text.readlines()[-count:])


# ------------------------------------------------------------------------------
# Netlist without the removed ports
# ------------------------------------------------------------------------------
# Each removed output stays as a wire, so that the cells that drive it keep
# their connection.
def remove_ports(source, target, top, ports):
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Failed(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise Failed(f"{source}: {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if count != 1:
            raise Failed(f"{source}: no output declaration of {port}")
    with open(target, "w") as netlist:
        netlist.write(text[:header.start()] + f"module {top}({kept});" + body)


# ------------------------------------------------------------------------------
# Keys that the hints ask of the job
# ------------------------------------------------------------------------------
def hint_keys(hints_dir):
    path = os.path.join(hints_dir, "hints.lec")
    if not os.path.isfile(path):
        raise Failed(f"{path} is missing; synthesis must write its hints")
    keys = []
    with open(path) as hints:
        for line in hints:
            if not line.startswith("#"):
                continue
            if line.startswith("# generated-by:"):
                continue
            match = re.match(r"^# the job needs (\w+): (\S+)\s*$", line)
            if not match:
                raise Failed(f"{path}: unread line: {line.strip()}")
            keys.append(match.groups())
    return keys


def job_text(args, design, keys):
    active = {"low": 0, "high": 1}
    constants = []
    for constant in args.constant:
        match = re.match(r"^(\w+)=([01])$", constant)
        if not match:
            raise Failed(f"constant {constant} is not PORT=0 or PORT=1")
        constants.append(match.groups())
    resets = [design["reset"]] + design.get("more_resets", [])
    fields = {
        "top": design["top"],
        "libraries": ", ".join(f"'{os.path.realpath(path)}'" for path in args.lib),
        "clocks": ", ".join(f"'{clock['port']}'" for clock in design["clocks"]),
        "resets": ", ".join(f"{reset['port']}: {active[reset['active']]}" for reset in resets),
        "constants": ", ".join(f"{port}: {value}" for port, value in constants),
        "threads": args.threads,
        "wall": args.wall,
    }
    with open(os.path.join(HERE, "job.yaml.in")) as template:
        text = Template(template.read()).substitute(fields)
    present = set(re.findall(r"^(\w+):", text, re.M))
    extra = ""
    for key, value in keys:
        if key in present:
            raise Failed(f"the hints ask for {key}: {value}, which the job sets already")
        extra += f"{key}: {value}\n"
    if extra:
        text += "\n# Asked for by the hints of synthesis\n" + extra
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or an .odb")
    parser.add_argument("--hints", required=True, help="hints folder of synthesis")
    parser.add_argument("--work", required=True, help="folder of the run, emptied first")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells first")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600, help="wall budget of eqcheck in s")
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--laypnr", default="laypnr")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    with open(args.design) as design_file:
        design = json.load(design_file)
    top = design["top"]

    # eqcheck refuses any path through a symbolic link
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    if os.path.commonpath([work, os.path.realpath(os.getcwd())]) == work:
        raise Failed(f"{work} holds the current folder and is not emptied")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    job = job_text(args, design, hint_keys(args.hints))

    # Reference
    command = [args.gatesyn, "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "findings.txt"), "--threads", str(args.threads)]
    for path in args.lib:
        command += ["--lib", path]
    for macro in design.get("macros", []):
        command += ["--blackbox", macro]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += design["files"]
    log = os.path.join(work, "ref.log")
    if run(command, log) != 0:
        raise Failed(f"the reference was not written:\n{tail(log)}")
    print(f"equiv: reference of {top} from {len(design['files'])} RTL files")

    # Netlist
    netlist = os.path.realpath(args.netlist)
    if netlist.endswith(".odb"):
        written = os.path.join(work, "placed.v")
        environment = dict(os.environ, EQUIV_ODB=netlist, EQUIV_VERILOG=written)
        log = os.path.join(work, "netlist.log")
        command = [args.laypnr, "-exit", "-no_init", "-no_splash", "-threads", str(args.threads),
                   os.path.join(HERE, "write_netlist.tcl")]
        status = run(command, log, env=environment)
        if status != 0 or not os.path.isfile(written):
            raise Failed(f"no netlist was written from {netlist}:\n{tail(log)}")
        netlist = written
    remove_ports(netlist, os.path.join(inputs, "net.v"), top, args.remove_port)
    print(f"equiv: netlist {args.netlist}")

    # Hints and job
    shutil.copytree(args.hints, os.path.join(inputs, "hints"))
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write(job)

    # Proof
    log = os.path.join(work, "eqcheck.out")
    status = run([args.eqcheck, "--config", "job.yaml"], log, cwd=work, timeout=args.wall + 300)
    report_path = os.path.join(work, "report.json")
    verdict = None
    if os.path.isfile(report_path):
        with open(report_path) as report_file:
            report = json.load(report_file)
        verdict = report.get("verdict")
        for line in report.get("assumes", []):
            print(f"equiv: assumes {line}")
        if "resources" in report:
            print(f"equiv: {report['resources'].get('wall_s', 0):.0f} s, "
                  f"{report['resources'].get('peak_rss_mb', 0)} MB")
    if status != 0 or verdict != "EQUIVALENT":
        meaning = EXIT_MEANING.get(status, "no verdict")
        raise Failed(f"exit {status} ({meaning}), verdict {verdict}, see {work}:\n{tail(log)}")
    print(f"equiv: {top} is equivalent to {args.netlist}")


if __name__ == "__main__":
    try:
        main()
    except Failed as failure:
        print(f"equiv: FAILED: {failure}", file=sys.stderr)
        sys.exit(1)
