# Scan shift simulation
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_FILES = ["macros/fakeram_256x128.v", "macros/fakeregfile_64x64.v", "macros/fakeram7_64x256.v"]
TESTBENCH = "tests/scan/scan_shift_tb.sv"


def fail(message):
    print(f"scan shift: FAIL, {message}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="chain report of the stitching stage")
    parser.add_argument("work", type=Path, help="folder for the simulation files")
    parser.add_argument("--cut", type=int, help="tie low the SI pin with this index and expect one broken chain")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    model_dir = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    models = [model_dir / name for name in MODEL_FILES]
    inputs = [arguments.netlist, arguments.chains, Path(TESTBENCH)] + models + [Path(name) for name in MACRO_FILES]
    for path in inputs:
        if not path.is_file():
            fail(f"missing input {path}")
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    arguments.work.mkdir(parents=True, exist_ok=True)

    # Map every cell to its RVT model
    # The kit ships behavioural models for RVT only, and the three flavours of a cell share one function.
    netlist = arguments.netlist.read_text()
    netlist = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist)

    # Count the scan flops against the chain report
    flop_count = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_R\s", netlist, re.MULTILINE))
    records = arguments.chains.read_text().split("\n")[1:]
    lengths = [int(line.split()[1]) for line in records if line.strip()]
    print(f"scan shift: {flop_count} scan flops in {arguments.netlist}, {sum(lengths)} in {len(lengths)} chains",
          flush=True)
    if flop_count == 0 or flop_count != sum(lengths):
        fail("the chain report does not cover every scan flop of the netlist")

    # Cut one chain link for the bad-input run
    if arguments.cut is not None:
        links = list(re.finditer(r"\.SI\(([^()]*)\)", netlist))
        if arguments.cut >= len(links):
            fail(f"no SI connection with index {arguments.cut}")
        link = links[arguments.cut]
        owner = netlist.rfind("ASAP7_75t_R ", 0, link.start())
        name = netlist[owner:link.start()].split()[1].lstrip("\\")
        print(f"scan shift: SI of {name} cut from {link.group(1).strip()} and tied low", flush=True)
        netlist = netlist[:link.start()] + ".SI(1'b0)" + netlist[link.end():]

    simulation_netlist = arguments.work / "netlist.v"
    simulation_netlist.write_text(netlist)

    # Compile
    executable = arguments.work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(executable), TESTBENCH,
                       str(simulation_netlist)] + [str(path) for path in models] + MACRO_FILES
    print(f"scan shift: compiling with Icarus, log in {arguments.work / 'compile.log'}", flush=True)
    start = time.time()
    with open(arguments.work / "compile.log", "w") as log:
        try:
            result = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail("compilation timed out")
    if result.returncode != 0 or not executable.is_file():
        fail(f"compilation failed with code {result.returncode}")
    print(f"scan shift: compiled in {time.time() - start:.0f} s", flush=True)

    # Simulate
    # vvp gives exit code 1 on $fatal, and only a PASS line with exit code 0 is a pass.
    start = time.time()
    passed = False
    failed = False
    broken_chains = []
    with open(arguments.work / "simulation.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(executable), f"+chains={arguments.chains}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan shift:"):
                    print(line, end="", flush=True)
                    passed = passed or line.startswith("scan shift: PASS")
                    failed = failed or "FAIL" in line
                    broken = re.match(r"scan shift: chain (\d+) FAILS", line)
                    if broken:
                        broken_chains.append(int(broken.group(1)))
                if time.time() - start > arguments.timeout:
                    process.kill()
                    fail(f"simulation ran past {arguments.timeout} s")
            process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"simulation ran past {arguments.timeout} s")
    print(f"scan shift: simulated in {time.time() - start:.0f} s", flush=True)

    # Expect exactly one broken chain after a cut
    if arguments.cut is not None:
        if process.returncode == 1 and not passed and len(broken_chains) == 1:
            print(f"scan shift: the cut in chain {broken_chains[0]} was detected as expected", flush=True)
            return
        fail(f"the cut went unnoticed or was not the only fault, chains {broken_chains} reported broken")

    if process.returncode != 0 or failed or not passed:
        fail(f"simulation ended with code {process.returncode}, log in {arguments.work / 'simulation.log'}")


if __name__ == "__main__":
    main()
