"""scripts/power on one SRAM and four flops: its read data takes the trace's activity, a trace without it fails,
and a define reaches the bench's compile. On a stream of five groups: the full load's sustained window."""

import json
import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "power_sram")
LOADS = ("full", "partial", "idle")


def power(work, *extra):
    command = [os.path.join(ROOT, "scripts", "power"), "--netlist", os.path.join(CASE, "netlist.v"),
               "--top", "power_sram", "--sdc", os.path.join(CASE, "clock.sdc"), "--scope", "power_sram_tb/dut",
               "--no-spef-ok", "--idle-limit", "100", "--partial-limit", "100", "--work", str(work), *extra]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


@pytest.fixture(scope="module")
def simulated(tmp_path_factory):
    work = tmp_path_factory.mktemp("power_sram")
    run = power(work, "--simulate", "--bench-files", os.path.join(CASE, "bench.sv"), "--bench-top", "power_sram_tb")
    return work, run


def given_activity(work, activities, *extra):
    windows = os.path.join(work, "windows.json")
    with open(windows, "w") as handle:
        json.dump({load: [100, 900] for load in LOADS}, handle)
    files = []
    for load in LOADS:
        files += [f"--{load}", activities[load]]
    return power(work, "--windows", windows, *files, *extra)


def test_read_data_takes_the_trace(simulated):
    work, run = simulated
    assert run.returncode == 0, run.stdout
    assert run.stdout.count("; outputs vcd 256; loads vcd 4") == 3
    assert run.stdout.count("SRAM outputs: 256 given their nets' changes, 0 found none in the trace") == 3
    # The timer reads each read-data bit as one pin with the code of its net, read_0 here.
    trace = open(os.path.join(work, "full", "window_sram.vcd")).read()
    assert "$var wire 1 ( rd_out[0] $end" in trace
    assert "rd_out [255:0]" not in trace
    assert re.search(r"^CHECK power PASS ", run.stdout, re.M)
    figures = json.load(open(os.path.join(work, "figures.json")))["loads"]
    assert figures["full"]["sram_read_nets"]["switching"] > figures["partial"]["sram_read_nets"]["switching"] > 0
    assert figures["idle"]["sram_read_nets"]["switching"] == 0


def test_partial_read_data_holds_between_reads(simulated):
    work, _ = simulated
    trace = open(os.path.join(work, "partial", "activity.vcd")).read()
    code = re.search(r"^\$var reg 256 (\S+) rd_out \[255:0\] \$end$", trace, re.M).group(1)
    body = trace[trace.index("$enddefinitions"):]
    values = re.findall(rf"^b(\S+) {re.escape(code)}$", body, re.M)
    assert len(values) > 100
    assert sum("x" in value for value in values) <= 1


def test_trace_without_read_data_fails(simulated, tmp_path):
    work, _ = simulated
    activities = {}
    for load in LOADS:
        text = open(os.path.join(work, load, "activity.vcd")).read()
        header, body = text.split("$enddefinitions", 1)
        header = re.sub(r"^\$var (?:reg 256 \S+ rd_out \[255:0\]|wire 1 \S+ read_\d+) \$end\n", "", header,
                        flags=re.M)
        activities[load] = os.path.join(tmp_path, f"{load}.vcd")
        with open(activities[load], "w") as handle:
            handle.write(header + "$enddefinitions" + body)
    run = given_activity(tmp_path, activities)
    assert run.returncode == 1, run.stdout
    assert "SRAM outputs: 0 given their nets' changes, 256 found none in the trace" in run.stdout
    assert "error: full: 256 of 256 SRAM output pins take no activity from the trace" in run.stdout
    assert run.stdout.rstrip().split("\n")[-1].startswith("CHECK power FAIL ")


def test_trace_of_another_scope_fails(simulated, tmp_path):
    work, _ = simulated
    activities = {load: os.path.join(work, load, "activity.vcd") for load in LOADS}
    run = given_activity(tmp_path, activities, "--scope", "power_sram_tb/other")
    assert run.returncode == 1, run.stdout
    assert re.search(r"^error: full: 0\.0% of pins annotated, fewer than 95%$", run.stdout, re.M)
    assert run.stdout.rstrip().split("\n")[-1].startswith("CHECK power FAIL ")


def bench_with(work, *extra):
    return power(work, "--simulate", "--bench-files", os.path.join(CASE, "bench.sv"), "--bench-top", "power_sram_tb",
                 *extra)


def test_define_reaches_the_bench(tmp_path):
    run = bench_with(tmp_path, "--define", "KVQ_LANES=4", "--lanes", "4")
    assert run.returncode == 0, run.stdout
    assert "the workload bench run has 4 lanes" in run.stdout
    assert re.search(r"^CHECK power PASS ", run.stdout, re.M)


def test_misspelt_define_fails(tmp_path):
    run = bench_with(tmp_path, "--define", "KVQ_LANE=4", "--lanes", "4")
    assert run.returncode == 1, run.stdout
    assert "the workload bench run has 8 lanes" in run.stdout
    assert "error: the bench was compiled with 8 lanes, 4 asked for" in run.stdout
    assert run.stdout.rstrip().split("\n")[-1].startswith("CHECK power FAIL ")


def test_define_without_lanes_fails(tmp_path):
    run = bench_with(tmp_path, "--define", "KVQ_LANES=4")
    assert run.returncode == 2, run.stdout
    assert "error: --define without --lanes" in run.stdout
    assert run.stdout.rstrip().split("\n")[-1] == "CHECK power FAIL unreadable idle<=100%,partial<=100%"


# the full load's sustained window, on a stream whose groups 2 to 4 fill at half rate
STREAM = os.path.join(ROOT, "tests", "cases", "power_stream")


def stream(work, *extra):
    command = [os.path.join(ROOT, "scripts", "power"), "--netlist", os.path.join(STREAM, "netlist.v"),
               "--top", "power_stream", "--sdc", os.path.join(STREAM, "clock.sdc"), "--scope", "power_stream_tb/dut",
               "--no-spef-ok", "--idle-limit", "100", "--partial-limit", "100", "--work", str(work), "--simulate",
               "--bench-files", os.path.join(STREAM, "bench.sv"), "--bench-top", "power_stream_tb",
               "--define", "KVQ_LANES=4", "--lanes", "4", *extra]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


def test_sustained_window_found(tmp_path):
    run = stream(tmp_path, "--full-window", "sustained")
    assert run.returncode == 0, run.stdout
    assert "full-load window: groups 2 to 4 filling, from the close of group 1 to the close of group 4" in run.stdout
    assert re.search(r"^ +5120 beats in the trace, groups close at [\d. ]+ ns, 1024 2048 2048 2048 cycles after "
                     r"the last$", run.stdout, re.M)
    assert "3072 beats in 6144 cycles, 500.0 per mille against a sustained 500 at 4 lanes" in run.stdout
    assert re.search(r"^CHECK power PASS ", run.stdout, re.M)
    bench = dict(re.findall(r"^FIGURE (power_\w+_ns) (\d+)$", open(tmp_path / "full" / "bench.log").read(), re.M))
    figures = json.load(open(tmp_path / "figures.json"))["loads"]
    start, end = figures["full"]["window_ns"]
    assert end - start == 6144
    assert abs(end - float(bench["power_to_ns"])) <= 0.5
    assert figures["full"]["window_source"].startswith("groups 2 to 4 filling")
    assert figures["idle"]["window_source"] == "the bench run's FIGURE power_from_ns and power_to_ns"
    assert "# full window " in open(tmp_path / "figures.txt").read()


def test_bench_window_by_default(tmp_path):
    run = stream(tmp_path)
    assert run.returncode == 0, run.stdout
    assert "full-load window" not in run.stdout
    bench = dict(re.findall(r"^FIGURE (power_\w+_ns) (\d+)$", open(tmp_path / "full" / "bench.log").read(), re.M))
    figures = json.load(open(tmp_path / "figures.json"))["loads"]
    assert figures["full"]["window_ns"] == [float(bench["power_from_ns"]), float(bench["power_to_ns"])]


def test_group_faster_than_sustained_fails(tmp_path):
    run = stream(tmp_path, "--full-window", "sustained", "--define", "FAST_GROUP=3")
    assert run.returncode == 1, run.stdout
    assert "3072 beats in 5120 cycles, 600.0 per mille against a sustained 500 at 4 lanes" in run.stdout
    assert "error: full: the window ingests 600.0 per mille, above the sustained 500" in run.stdout
    assert "error: full: group 3 fills in 1024 cycles, faster than the sustained rate" in run.stdout
    assert run.stdout.rstrip().split("\n")[-1].startswith("CHECK power FAIL idle=")


def test_trace_count_off_the_bench_window_fails(tmp_path):
    run = stream(tmp_path, "--full-window", "sustained", "--define", "LATE_WINDOW")
    assert run.returncode == 2, run.stdout
    assert re.search(r"^error: full: the trace closes group 4 at [\d.]+ ns, but the bench's window ends at", run.stdout,
                     re.M)
    assert run.stdout.rstrip().split("\n")[-1] == "CHECK power FAIL unreadable idle<=100%,partial<=100%"


def test_trace_without_stream_ports_fails(tmp_path):
    run = bench_with(tmp_path, "--define", "KVQ_LANES=4", "--lanes", "4", "--full-window", "sustained")
    assert run.returncode == 2, run.stdout
    assert re.search(r"^error: full: no sustained window in \S+: no rst_n kv_tvalid kv_tready in scope "
                     r"power_sram_tb/dut$", run.stdout, re.M)
    assert run.stdout.rstrip().split("\n")[-1] == "CHECK power FAIL unreadable idle<=100%,partial<=100%"


def test_sustained_window_without_lanes_fails(tmp_path):
    run = bench_with(tmp_path, "--full-window", "sustained")
    assert run.returncode == 2, run.stdout
    assert "error: --full-window sustained without --lanes" in run.stdout
