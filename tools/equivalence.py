#!/usr/bin/env python3
# Equivalence of a netlist with its RTL

import os
import pathlib
import re
import shutil
import subprocess
import sys

TOOLS = pathlib.Path(__file__).resolve().parent


def stop(message):
    """End without an answer; exit 1 is kept for a netlist that differs."""
    print(f"equivalence: ERROR, {message}")
    sys.exit(2)


def setting(name, default=None):
    value = os.environ.get(name, "").strip()
    if value:
        return value
    if default is None:
        stop(f"{name} is not set")
    return default


def strip_ports(text, ports):
    """Turn the named outputs of a flat netlist into plain wires."""
    for port in ports:
        text, listed = re.subn(rf"^\s*{re.escape(port)},\n", "", text, count=1, flags=re.M)
        if not listed:
            text, listed = re.subn(rf",\n(\s*){re.escape(port)}\);", r");", text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};",
                                 rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if not (listed and declared):
            stop(f"the netlist has no output {port}")
    return text


def run(command, log, cwd=None):
    """Run a tool with its output in a log; a tool that cannot start ends the check."""
    print("equivalence: " + " ".join(command[:2]) + " ...", flush=True)
    try:
        with open(log, "w") as out:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        stop(f"{command[0]} did not start: {error}")


def main():
    top = setting("EQUIV_TOP")
    sources = [os.path.abspath(path) for path in setting("EQUIV_SOURCES").split()]
    netlist = os.path.abspath(setting("EQUIV_NETLIST"))
    libraries = [os.path.abspath(path) for path in setting("EQUIV_LIBS").split()]
    stages = os.path.abspath(setting("EQUIV_STAGES"))
    clocks = setting("EQUIV_CLOCKS").split()
    constants = setting("EQUIV_CONSTANTS", "none")
    removed = setting("EQUIV_REMOVE_PORTS", "none")
    budget = int(setting("EQUIV_BUDGET_S", "1200"))
    threads = int(setting("THREADS", "4"))

    # Work in the real folder, with the inputs one folder below
    # The checker refuses paths through a symbolic link and inputs in its working folder.
    work = pathlib.Path(setting("EQUIV_WORK")).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # Write the reference without the removed outputs
    reference = ["gatesyn", "ref", "--threads", str(threads), "--top", top]
    for library in libraries:
        reference += ["--lib", library]
    if removed != "none":
        for port in removed.split():
            reference += ["--remove-port", port]
    reference += ["--findings", str(inputs / "ref.findings"), "-o", str(inputs / "ref.v")] + sources
    if run(reference, work / "ref.log"):
        stop(f"the reference was not written, see {work / 'ref.log'}")

    # Copy the netlist without the removed outputs
    text = pathlib.Path(netlist).read_text()
    if removed != "none":
        text = strip_ports(text, removed.split())
    (inputs / "netlist.v").write_text(text)
    shutil.copytree(stages, inputs / "stages")

    # Write the job
    held = ", ".join(f"{pair.split('=')[0]}: {pair.split('=')[1]}" for pair in constants.split()) \
        if constants != "none" else ""
    job = (TOOLS / "equivalence.yaml").read_text().format(
        top=top,
        libraries=", ".join(f"'{library}'" for library in libraries),
        clocks=", ".join(f"'{clock}'" for clock in clocks),
        constants=held,
        threads=threads,
        budget=budget)
    (work / "job.yaml").write_text(job)

    # Run the check from the work folder
    print(f"equivalence: checking {netlist} against {top} in {work}", flush=True)
    status = run(["eqcheck", "--config", "job.yaml"], work / "run.log", cwd=work)
    verdict = [line for line in (work / "run.log").read_text().splitlines() if "Verdict:" in line]
    print("equivalence: " + (verdict[-1].split("Verdict:", 1)[1].strip() if verdict else "no verdict"))
    if status == 0:
        print("equivalence: PASS")
        sys.exit(0)
    if status == 1:
        print("equivalence: FAIL, the netlist differs from the RTL")
        sys.exit(1)
    stop(f"no answer (checker exit {status}), see {work / 'run.log'}")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:  # a crash must not read as a netlist that differs
        stop(f"{type(error).__name__}: {error}")
