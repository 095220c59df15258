"""Testbench builds and runs for activity"""

import hashlib
import json
import os
import re
import shlex
import subprocess
import time
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL_LIB = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_DIR = PDK / "sg13g2_sram"

# Take the sources, macros, runs and core period from one design description
DESIGN = os.environ.get("ACTIVITY_DESIGN", "karlo_tfm")

# Keep warnings from stopping the build, because the kit models and the
# netlists raise many.
VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "--x-initial", "unique", "--x-assign", "unique", "-O2",
]


def say(message):
    print(message, flush=True)


def design():
    with open(ROOT / "designs" / f"{DESIGN}.json") as handle:
        return json.load(handle)


def clock_period(name="clk"):
    """Period in ns of one clock of the design description"""
    periods = [entry["period_ns"] for entry in design()["clocks"] if entry["port"] == name]
    if len(periods) != 1 or not isinstance(periods[0], (int, float)) or periods[0] <= 0:
        raise RuntimeError(f"designs/{DESIGN}.json gives no period for {name}")
    return float(periods[0])


PERIOD_NS = clock_period()


def bench_clock(text):
    """Core period in ns that the testbench reports in its log, or None"""
    match = re.search(r"^karlo_tfm_tb: run \S+, seed \S+, clk ([0-9.]+) ns", text, re.M)
    return float(match.group(1)) if match else None


def testbench():
    """The top-level testbench file among the design's bench files"""
    files = [path for path in design()["bench"]["files"] if Path(path).name == "karlo_tfm_tb.sv"]
    if len(files) != 1:
        raise RuntimeError(f"designs/{DESIGN}.json names {len(files)} files karlo_tfm_tb.sv in its bench")
    path = ROOT / files[0]
    if not path.exists():
        raise FileNotFoundError(f"no testbench {path}")
    return path


def runs():
    return design()["bench"]["plusargs"]


def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def sram_models():
    """Kit models of the macros that the design names, and their shared core"""
    names = [name for name in design()["macros"] if name.startswith("RM_IHPSG13_")]
    files = [SRAM_DIR / "verilog" / f"{name}.v" for name in names]
    files.append(SRAM_DIR / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in files:
        if not path.exists():
            raise FileNotFoundError(f"no SRAM model {path}")
    return [str(path) for path in files]


def cell_models(out_dir):
    """Cell models written by Yosys from the typical Liberty, with the clock gates by hand"""
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / "cells.v"
    log = out_dir / "cells.log"
    command = ["yosys", "-q", "-l", str(log), "-p",
               f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {target}"]
    subprocess.run(command, check=True, env=dict(os.environ, TMPDIR="/tmp"))
    text = target.read_text()
    for cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        if re.search(rf"^module {cell}\b", text, re.M):
            raise RuntimeError(f"read_liberty now writes {cell}, drop its hand model")
    return [str(target), str(HERE / "clock_gate_cells.v")]


def rtl_sources():
    info = design()
    return [str(ROOT / path) for path in info["files"] + info["bench"]["files"]]


def build(out_dir, sources, trace=False, threads=1, timeout=3600):
    """Build the harness with Verilator and return the binary"""
    out_dir.mkdir(parents=True, exist_ok=True)
    obj = out_dir / "obj"
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", str(obj), "--cc", "--main", "--exe",
               "--build", "-j", str(threads), "--top-module", "activity_harness", "-o", "harness",
               "--output-split", "20000", "--output-split-cfuncs", "2000"]
    if trace:
        command += ["--trace-saif", "--trace-underscore", "--trace-max-array", "64"]
    command += ["-I" + str(testbench().parent), *sources, str(HERE / "sram_monitor.sv"),
                str(HERE / "harness.sv")]
    (out_dir / "build.cmd").write_text(shlex.join(command) + "\n")
    log = out_dir / "build.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, env=dict(os.environ, OBJCACHE="", MAKEFLAGS=""))
    if result.returncode != 0:
        tail = "\n".join(log.read_text().splitlines()[-20:])
        raise RuntimeError(f"Verilator build failed, see {log}:\n{tail}")
    binary = obj / "harness"
    if not binary.exists():
        raise RuntimeError(f"Verilator wrote no {binary}")
    say(f"  built {binary} in {time.time() - start:.0f} s")
    return binary


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def write_netlist(database, netlist):
    """Write a level's netlist from its database with OpenROAD"""
    log = netlist.with_suffix(".log")
    environment = dict(os.environ, NETLIST_DB=str(database), NETLIST_OUT=str(netlist))
    netlist.unlink(missing_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 str(HERE / "write_netlist.tcl")],
                                cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        raise RuntimeError(f"no netlist from {database}, see {log}")


INSTANCE_LINE = re.compile(r"^(\s*[A-Za-z_]\w*\s+)(\\\S+\s|[A-Za-z_]\w*)(\s*\()")
WIRE_LINE = re.compile(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+\s|[A-Za-z_]\w*)\s*;")


def simulation_netlist(netlist):
    """Copy a netlist for Verilator with nets renamed where they share an instance's name

    Verilog keeps nets and instances in one name space, and Verilator rejects a
    net named like an instance, as the clock tree's balance buffers are. Power
    is annotated by instance, so the timing tools keep the original netlist.
    """
    lines = netlist.read_text().splitlines(keepends=True)
    instances = set()
    wires = set()
    for line in lines:
        match = WIRE_LINE.match(line)
        if match:
            wires.add(match.group(1).strip())
            continue
        match = INSTANCE_LINE.match(line)
        if match and match.group(1).strip() not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.add(match.group(2).strip())
    shared = sorted(wires & instances)
    if any(name.startswith("\\") for name in shared):
        raise RuntimeError(f"{netlist} has escaped nets named like instances, which are not renamed")
    target = netlist.with_suffix(".sim.v")
    if not shared:
        target.write_text("".join(lines))
        return target, 0
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(map(re.escape, shared)) + r")(?![\w$])")
    with open(target, "w") as out:
        for line in lines:
            match = INSTANCE_LINE.match(line)
            keep = match.end(2) if match and match.group(2).strip() in shared else 0
            out.write(line[:keep] + pattern.sub(r"\1_net", line[keep:]))
    return target, len(shared)


def gate_harness(build_dir, top_db, lane_db, threads):
    """Build the gate-level harness from both databases, or reuse one built from the same netlists"""
    build_dir.mkdir(parents=True, exist_ok=True)
    netlists = [build_dir / "karlo_tfm.v", build_dir / "fit_lane.v"]
    for database, netlist in zip((top_db, lane_db), netlists):
        if not Path(database).exists():
            raise FileNotFoundError(f"no database {database}")
        write_netlist(database, netlist)
        say(f"  wrote {netlist} from {database}")
    simulated = []
    for netlist in netlists:
        copy, renamed = simulation_netlist(netlist)
        simulated.append(copy)
        if renamed:
            say(f"  renamed {renamed} nets of {netlist.name} that share an instance's name, for simulation only")
    sources = cell_models(build_dir) + sram_models() + [str(path) for path in simulated]
    sources.append(str(testbench()))
    inputs = sources + [str(HERE / name) for name in ("harness.sv", "sram_monitor.sv")]
    stamp = build_dir / "inputs.sha256"
    binary = build_dir / "obj" / "harness"
    key = digest(inputs) + " " + " ".join(VERILATOR_FLAGS)
    if binary.exists() and stamp.exists() and stamp.read_text() == key:
        say(f"  reusing {binary}, built from the same netlists")
        return binary, netlists
    stamp.unlink(missing_ok=True)
    binary = build(build_dir, sources, trace=True, threads=threads)
    stamp.write_text(key)
    return binary, netlists


def rtl_harness(build_dir, threads):
    build_dir.mkdir(parents=True, exist_ok=True)
    return build(build_dir, cell_models(build_dir) + sram_models() + rtl_sources(), threads=threads)


@dataclass
class RunResult:
    name: str
    log: Path
    passed: bool
    seconds: float
    activity: dict = field(default_factory=dict)
    srams: list = field(default_factory=list)
    idle_samples: list = field(default_factory=list)
    figure: str = ""
    returncode: int = 0


def run(binary, plusargs, log, extra=(), timeout=7200, period_ns=None):
    """Run the harness once and read its report lines"""
    period_ns = PERIOD_NS if period_ns is None else period_ns
    command = [str(binary), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period_ns}",
               *extra]
    log.parent.mkdir(parents=True, exist_ok=True)
    Path(str(log) + ".cmd").write_text(f"cd {ROOT} && {shlex.join(command)}\n")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout)
    seconds = time.time() - start
    text = log.read_text()
    lines = text.splitlines()
    outcome = RunResult(run_name(plusargs), log, False, seconds, returncode=result.returncode)
    verdicts = [line for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    outcome.passed = (result.returncode == 0 and verdicts == ["BENCH PASS"]
                      and "ERROR" not in text)
    for line in lines:
        words = line.split()
        if words[:1] == ["ACTIVITY"] and len(words) >= 3:
            outcome.activity[words[1]] = words[2:]
        elif words[:2] == ["SRAM", "count"]:
            values = dict(zip(words[3::2], (int(value) for value in words[4::2])))
            if len(words) != 13 or set(values) != {"edges", "enabled", "reads", "writes", "idle"}:
                raise ValueError(f"{log}: unparsed line: {line}")
            outcome.srams.append((words[2], values))
        elif words[:2] == ["SRAM", "idle"]:
            if len(words) != 6:
                raise ValueError(f"{log}: unparsed line: {line}")
            outcome.idle_samples.append((words[2], float(words[3]), int(words[4]), words[5] == "1"))
        elif words[:1] == ["FIGURE"]:
            outcome.figure = " ".join(words[1:])
    return outcome


def sram_label(path):
    """Instance path of the macro from the monitor's own path"""
    label = path.removeprefix("activity_harness.bench.")
    return label.removesuffix(".sram_access_monitor")
