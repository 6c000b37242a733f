#!/usr/bin/env python3
"""Plain timer session on the hand-off folder, and its comparison with sign-off."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# TIMER RUNTIME
# Files that the timer opens for itself wherever it runs: shared libraries and
# their cache, its Tcl library, the kernel's pseudo files, terminals, locale
# and time zone data. Everything else must lie in the hand-off folder.
RUNTIME_PREFIXES = (
    "/lib/", "/lib64/", "/usr/lib/", "/usr/lib64/", "/usr/local/lib/",
    "/usr/share/tcltk/", "/usr/share/tcl", "/usr/local/share/tcl",
    "/proc/", "/sys/", "/dev/",
    "/usr/lib/locale/", "/usr/share/locale/", "/usr/share/zoneinfo/",
)
RUNTIME_FILES = ("/etc/ld.so.cache", "/etc/localtime", "/etc/nsswitch.conf", "/etc/passwd")

OPEN_CALL = re.compile(r'^(\d+) +(open|openat)\((?:(AT_FDCWD|\d+), )?"((?:[^"\\]|\\.)*)", ([A-Z_|0-9]+)(?:, \d+)?(\) += (-?\d+).*| <unfinished \.\.\.>)$')
RESUMED = re.compile(r'^(\d+) +<\.\.\. (open|openat) resumed>.*\) += (-?\d+).*$')
OTHER = re.compile(r'^(\d+) +(\+\+\+ (exited with|killed by) .*\+\+\+|--- SIG.* ---)$')


def fail(message):
    print(f"FAIL handoff_timer: {message}")
    sys.exit(1)


def trace_files(log, cwd):
    """Every file that the traced session opened with success, as (path, flags)."""
    opened = []
    waiting = {}
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = OPEN_CALL.match(line)
            if match:
                pid, _, directory, path, flags, tail, result = match.groups()
                if directory not in (None, "AT_FDCWD") and not path.startswith("/"):
                    fail(f"{log}:{number}: a path relative to descriptor {directory}: {line}")
                path = os.path.normpath(os.path.join(cwd, path.encode().decode("unicode_escape")))
                if tail.startswith(" <unfinished"):
                    waiting[pid] = (path, flags)
                elif int(result) >= 0:
                    opened.append((path, flags))
                continue
            match = RESUMED.match(line)
            if match:
                pid, _, result = match.groups()
                if pid not in waiting:
                    fail(f"{log}:{number}: a resumed call that never started: {line}")
                path, flags = waiting.pop(pid)
                if int(result) >= 0:
                    opened.append((path, flags))
                continue
            if OTHER.match(line):
                continue
            fail(f"{log}:{number}: unparsed trace line: {line}")
    if waiting:
        fail(f"{log}: calls that never returned: {sorted(waiting.values())}")
    return opened


def run(args):
    if shutil.which("strace") is None:
        fail("strace is not installed, so the files that the session reads can't be checked")
    folder = os.path.realpath(args.folder)
    writes = {os.path.realpath(path) for path in args.write}
    scripts = {os.path.realpath(path) for path in args.script}
    cwd = os.getcwd()
    command = ["strace", "-f", "--seccomp-bpf", "-s", "4096", "-e", "trace=open,openat", "-o", args.trace, *args.command]
    status = subprocess.run(command).returncode
    if status != 0:
        fail(f"the timer session ended with status {status}")
    outside = set()
    files = 0
    for path, flags in trace_files(args.trace, cwd):
        if "O_DIRECTORY" in flags or os.path.isdir(path):
            continue
        files += 1
        real = os.path.realpath(path)
        if real.startswith(folder + os.sep):
            continue
        if real in writes and re.search(r"O_WRONLY|O_RDWR", flags):
            continue
        if real in scripts and not re.search(r"O_WRONLY|O_RDWR", flags):
            continue
        if path in RUNTIME_FILES or path.startswith(RUNTIME_PREFIXES) or real.startswith(RUNTIME_PREFIXES):
            continue
        outside.add(path)
    if not files:
        fail(f"{args.trace} shows no file opened")
    for path in sorted(outside):
        print(f"FAIL read outside the hand-off folder: {path}")
    if outside:
        fail(f"{len(outside)} files outside {args.folder}")
    print(f"PASS handoff_timer: {files} files opened, none outside {args.folder} but the timer's own runtime")


# COMPARISON

INTERFACES = (("rx_", "receive"), ("host_", "host"), ("axil_", "control"), ("ats_", "ats"),
              ("scan_", "scan"), ("rst_", "reset"))


def interface_of(port):
    for prefix, name in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def read_ports(path):
    ports = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "port" and len(words) == 7:
                # direction, setup, hold, and the far end of each worst path
                ports[words[1]] = (words[2], words[3], words[5], words[4], words[6])
            elif words and words[0] == "end":
                ended = int(words[1]) == len(ports)
            elif words:
                fail(f"{path}: unparsed line: {line.strip()}")
    if not ended or not ports:
        fail(f"{path} has no complete port table")
    return ports


def read_signoff(path):
    """Sign-off's slacks in ps: output ports, and every endpoint's worst path with its startpoint."""
    outputs = {}
    endpoints = ({}, {})
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                fail(f"{path}: unparsed slack line: {line.strip()}")
            check = fields[2]
            if check in ("output setup", "output hold"):
                side = 0 if check == "output setup" else 1
                outputs.setdefault(fields[5], [None, None])[side] = float(fields[4]) * 1000
            elif check in ("setup", "hold"):
                if len(fields) != 7:
                    fail(f"{path}: unparsed slack line: {line.strip()}")
                side = 0 if check == "setup" else 1
                endpoints[side][fields[5]] = (float(fields[4]) * 1000, fields[6])
    if not outputs or not endpoints[0] or not endpoints[1]:
        fail(f"{path} holds no output or endpoint slack")
    return outputs, endpoints


DELAY = re.compile(r"^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^}]*)\}\]$")


def read_budgets(path, scale, ports):
    """{(direction, port, side): (value in ps, clock, reference pin)} of an SDC."""
    budgets = {}
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, options, names = match.groups()
            side = re.search(r"-(min|max)\b", options)
            clock = re.search(r"-clock \[get_clocks \{?([^}\]]+)\}?\]", options)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", options)
            if not (side and clock and reference):
                fail(f"{path}: a budget without side, clock or reference pin: {line.strip()}")
            for name in names.split():
                if name.endswith("[*]"):
                    members = [port for port in ports if re.fullmatch(re.escape(name[:-3]) + r"\[\d+\]", port)]
                else:
                    members = [name] if name in ports else []
                if not members:
                    fail(f"{path}: {name} matches no port")
                for port in members:
                    budgets[(direction, port, side.group(1))] = (round(float(value) * scale, 3), clock.group(1), reference.group(1))
    if not budgets:
        fail(f"{path} holds no port budget")
    return budgets


def number(text):
    return None if text == "-" else float(text)


def compare(args):
    lines = []
    failures = []
    tolerance = args.tolerance
    handoff = read_ports(args.handoff)
    reference = read_ports(args.reference)
    outputs, endpoints = read_signoff(args.signoff_tsv)

    # Budgets and reference pins of the corner against sign-off's own SDC.
    lines.append(f"Budgets of the hand-off SDC against sign-off's effective SDC, {args.mode} at {args.corner}")
    for corner, generated, effective in args.pins:
        ours = read_budgets(generated, 1.0, handoff)
        theirs = read_budgets(effective, 1000.0, handoff)
        differing = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
        pins = sorted({(clock, pin) for _, clock, pin in ours.values()})
        signed = sorted({(clock, pin) for _, clock, pin in theirs.values()})
        for clock, pin in pins:
            theirs_pin = [other for name, other in signed if name == clock]
            same = theirs_pin == [pin]
            lines.append(f"  {corner} {clock:9s} {pin}  {'same as sign-off' if same else 'sign-off: ' + ' '.join(theirs_pin)}")
        lines.append(f"  {corner} {len(ours)} budgets, {len(differing)} differ from sign-off's")
        for key in differing[:10]:
            failures.append(f"{corner} {key}: hand-off {ours.get(key)}, sign-off {theirs.get(key)}")

    # Port slacks of the hand-off session against the project constraints
    # in the same timer, and against sign-off's own figures: an output's
    # slack, and for an input the worst slack of the endpoint that the
    # port's worst path ends at. Where sign-off's worst path to that endpoint
    # starts at the port, the two must agree; where it starts elsewhere,
    # sign-off's slack there can be no larger than the port's.
    table = {}
    agreed = bounded = 0
    for port, (direction, setup, hold, *_) in sorted(reference.items()):
        if port not in handoff:
            failures.append(f"{port}: no figure in the hand-off session")
            continue
        ours = handoff[port]
        if ours[0] != direction:
            failures.append(f"{port}: direction {ours[0]} against {direction}")
        for column, check in ((1, "setup"), (2, "hold")):
            mine, theirs = number(ours[column]), number((direction, setup, hold)[column])
            if (mine is None) != (theirs is None):
                failures.append(f"{port} {check}: timed in one session only (hand-off {ours[column]}, project {(direction, setup, hold)[column]})")
                continue
            if mine is None:
                continue
            if abs(mine - theirs) > tolerance:
                failures.append(f"{port} {check}: hand-off {mine:.2f} ps, project constraints {theirs:.2f} ps")
            signed = None
            if direction == "output":
                signed = outputs.get(port, [None, None])[column - 1]
                if signed is None:
                    failures.append(f"{port} {check}: no sign-off figure")
            else:
                far = ours[column + 2]
                if far not in endpoints[column - 1]:
                    failures.append(f"{port} {check}: sign-off gives no slack at {far}")
                else:
                    slack, start = endpoints[column - 1][far]
                    if start == port:
                        signed = slack
                    elif slack > mine + tolerance:
                        failures.append(f"{port} {check}: sign-off's worst at {far} is {slack:.2f} ps from {start}, "
                                        f"above the port's {mine:.2f} ps")
                    else:
                        bounded += 1
            if signed is not None:
                agreed += 1
                if abs(mine - signed) > tolerance:
                    failures.append(f"{port} {check}: hand-off {mine:.2f} ps, sign-off {signed:.2f} ps")
            row = table.setdefault((interface_of(port), direction, check), [])
            row.append((mine, mine - theirs, None if signed is None else mine - signed, port))
    for port in outputs:
        if port not in handoff or number(handoff[port][1]) is None:
            failures.append(f"{port}: sign-off times it and the hand-off session does not")
    extra = sorted(set(handoff) - set(reference))
    failures.extend(f"{port}: no figure from the project constraints" for port in extra)

    lines.append("")
    lines.append(f"Port slack in ps at {args.corner}, {args.mode}, hand-off session; differences to the project constraints and to sign-off")
    lines.append(f"{'interface':9s} {'dir':6s} {'check':5s} {'ports':>5s} {'worst':>8s}  {'worst port':24s} {'project':>15s} {'sign-off':>15s}")
    for (interface, direction, check), rows in sorted(table.items()):
        worst = min(rows)
        project = [row[1] for row in rows]
        signed = [row[2] for row in rows if row[2] is not None]
        signed_text = f"{min(signed):+.2f}..{max(signed):+.2f}" if signed else "none given"
        lines.append(f"{interface:9s} {direction:6s} {check:5s} {len(rows):5d} {worst[0]:8.2f}  {worst[3]:24s} "
                     f"{min(project):+6.2f}..{max(project):+.2f} {signed_text:>15s}")
    if not table:
        failures.append("no port is timed")
    lines.append("")
    lines.append(f"{agreed} port checks compared with sign-off's figure for the same path; {bounded} input checks end at a register")
    lines.append("whose worst path in sign-off starts elsewhere and is no better than the port's. Every port is also compared")
    lines.append("with the project's constraints, read with the port-budget helper in the same timer on the same files.")
    for failure in failures[:40]:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"{verdict} hand-off timing {args.mode} {args.corner}: {len(failures)} differences over {tolerance} ps or missing figures")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-12:]))
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    traced = commands.add_parser("run", help="run the timer under strace, reading only the hand-off folder")
    traced.add_argument("--folder", required=True)
    traced.add_argument("--trace", required=True)
    traced.add_argument("--write", action="append", default=[], help="a file the session may write")
    traced.add_argument("--script", action="append", default=[], help="the session's own script, which it may read")
    traced.add_argument("command", nargs=argparse.REMAINDER)
    compared = commands.add_parser("compare", help="compare the port slacks with sign-off")
    compared.add_argument("--mode", required=True)
    compared.add_argument("--corner", required=True)
    compared.add_argument("--handoff", required=True)
    compared.add_argument("--reference", required=True)
    compared.add_argument("--signoff-tsv", required=True)
    compared.add_argument("--pins", nargs=3, action="append", default=[], metavar=("CORNER", "GENERATED", "EFFECTIVE"))
    compared.add_argument("--tolerance", type=float, required=True)
    compared.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.action == "run":
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        if not args.command:
            fail("no timer command given")
        run(args)
    else:
        if not args.pins:
            fail("no hand-off SDC to compare with sign-off's")
        compare(args)


if __name__ == "__main__":
    main()
