import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CHECKS = ROOT / "flow" / "checks"
CASES = ROOT / "tests" / "cases" / "checks"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def tool(name):
    # make checks-test hands over the tool commands, which the tests never name
    command = os.environ.get(name)
    if not command:
        pytest.fail(f"{name} is not set; run the tests through 'make checks-test'")
    return command


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(CHECKS / script), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    assert len(lines) == 1, result.stdout + result.stderr
    return result.returncode, lines[0]


# scan shift
def scan(tmp_path, netlist_text=None, chains=None):
    netlist = tmp_path / "scan_small.v"
    netlist.write_text(netlist_text if netlist_text is not None else (CASES / "scan" / "scan_small.v").read_text())
    chain_file = tmp_path / "chains.json"
    chain_file.write_text(json.dumps(chains) if chains is not None else (CASES / "scan" / "chains.json").read_text())
    return run("scan_shift.py", "--top", "scan_small", "--netlist", netlist, "--chains", chain_file,
               "--kit", KIT / "verilog" / "stdcell", "--simulator", tool("CHECKS_SIMULATE"),
               "--work", tmp_path / "work", "--margin", 32)


def test_scan_good_chains_pass(tmp_path):
    status, line = scan(tmp_path)
    assert status == 0, line


def test_scan_broken_chain_fails(tmp_path):
    text = (CASES / "scan" / "scan_small.v").read_text().replace(".SI(a1)", ".SI(a0)")
    status, line = scan(tmp_path, netlist_text=text)
    assert status == 1
    assert "chain 0" in line


def test_scan_chains_that_touch_fail(tmp_path):
    text = (CASES / "scan" / "scan_small.v").read_text().replace(".SI(scan_in[1])", ".SI(a0)")
    status, line = scan(tmp_path, netlist_text=text)
    assert status == 1
    assert "chain 1" in line


def test_scan_wrong_length_fails(tmp_path):
    chains = json.loads((CASES / "scan" / "chains.json").read_text())
    chains["chains"][0].update(length=4, inverting_cells=4, output_inverted=False)
    chains["chains"][0]["cells"].append("extra")
    status, line = scan(tmp_path, chains=chains)
    assert status == 1


def test_scan_missing_netlist_fails(tmp_path):
    status, line = run("scan_shift.py", "--top", "scan_small", "--netlist", tmp_path / "none.v",
                       "--chains", CASES / "scan" / "chains.json", "--kit", KIT / "verilog" / "stdcell",
                       "--simulator", tool("CHECKS_SIMULATE"), "--work", tmp_path / "work")
    assert status == 1
    assert "missing" in line


# four-state reset
def reset(tmp_path, stub_text):
    stub = tmp_path / "cpr_tile_stub.sv"
    stub.write_text(stub_text)
    return run("reset_x.py", "--package", "rtl/cpr_pkg.sv", "--netlist", stub, "--bench", "tb/cpr_tile_reset_tb.sv",
               "--top", "cpr_tile_reset_tb", "--kit", KIT / "verilog" / "stdcell",
               "--simulator", tool("CHECKS_SIMULATE"), "--work", tmp_path / "work")


def test_reset_known_outputs_pass(tmp_path):
    status, line = reset(tmp_path, (CASES / "reset" / "cpr_tile_stub.sv").read_text())
    assert status == 0, line


def test_reset_unknown_output_fails(tmp_path):
    text = (CASES / "reset" / "cpr_tile_stub.sv").read_text().replace("out_pilot <= 1'b0;", "out_pilot <= out_pilot;")
    status, line = reset(tmp_path, text)
    assert status == 1
    assert "out_pilot unknown" in line


def test_reset_crash_fails(tmp_path):
    status, line = reset(tmp_path, "module cpr_tile (input logic clk);\n  syntax error here\nendmodule\n")
    assert status == 1


# Vt mix
def vt(tmp_path, text):
    netlist = tmp_path / "cells.v"
    netlist.write_text(text)
    return run("vt_mix.py", "--netlist", netlist, "--top", "vt_small")


def test_vt_quarter_slvt_passes(tmp_path):
    status, line = vt(tmp_path, (CASES / "vt" / "cells.v").read_text())
    assert status == 0, line
    assert "SLVT 1 of 4 cells" in line


def test_vt_too_much_slvt_fails(tmp_path):
    status, line = vt(tmp_path, (CASES / "vt" / "cells.v").read_text().replace("INVx2_ASAP7_75t_L", "INVx2_ASAP7_75t_SL"))
    assert status == 1
    assert "50.0%" in line


def test_vt_unknown_cell_fails(tmp_path):
    status, line = vt(tmp_path, (CASES / "vt" / "cells.v").read_text().replace("INVx2_ASAP7_75t_L", "INVx2_OTHER"))
    assert status == 1


# flat timing and clock skew on two copies of a small block
def flat(tmp_path, check, sdc_text=None, block_spef=None, drop=None, extra=()):
    case = CASES / "flat"
    for level in ("top", "block"):
        (tmp_path / level / "layout").mkdir(parents=True)
        (tmp_path / level / "parasitics").mkdir(parents=True)
        shutil.copy(case / f"{level}.v", tmp_path / level / "layout" / "final.v")
        for corner in ("SS", "FF"):
            spef = block_spef if level == "block" and block_spef else (case / f"{level}.spef").read_text()
            (tmp_path / level / "parasitics" / f"{corner}.spef").write_text(spef)
    if drop:
        (tmp_path / drop).unlink()
    sdc = tmp_path / "top.sdc"
    sdc.write_text(sdc_text if sdc_text is not None else (case / "top.sdc").read_text())
    libs = KIT / "lib" / "NLDM"
    ss = [libs / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", libs / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]
    ff = [Path(str(path).replace("_SS_", "_FF_")) for path in ss]
    return run("flat_sessions.py", "--check", check, "--layout", tool("CHECKS_LAYOUT"), "--top", "top",
               "--level", tmp_path / "top", "--block", tmp_path / "block", "--block-master", "block", "--blocks", 2,
               "--sdc", f"func={sdc}", "--ss-libs", *ss, "--ff-libs", *ff, "--work", tmp_path / "work", *extra)


def test_flat_timing_passes(tmp_path):
    status, line = flat(tmp_path, "timing")
    assert status == 0, line


def test_flat_timing_negative_slack_fails(tmp_path):
    sdc = (CASES / "flat" / "top.sdc").read_text().replace("-period 500", "-period 150")
    status, line = flat(tmp_path, "timing", sdc_text=sdc)
    assert status == 1
    assert "setup WNS -" in line


def test_flat_timing_under_its_floor_fails(tmp_path):
    status, line = flat(tmp_path, "timing", extra=("--setup-floor", "1000"))
    assert status == 1
    assert "floors 1000.0" in line


def test_flat_timing_missing_parasitics_fails(tmp_path):
    status, line = flat(tmp_path, "timing", drop="block/parasitics/FF.spef")
    assert status == 1
    assert "missing" in line


def test_clock_skew_passes(tmp_path):
    status, line = flat(tmp_path, "skew")
    assert status == 0, line


def test_clock_skew_late_block_fails(tmp_path):
    spef = (CASES / "flat" / "block.spef").read_text().replace("1 clock_buffer:Y 0.0005", "1 clock_buffer:Y 0.03")
    status, line = flat(tmp_path, "skew", block_spef=spef)
    assert status == 1
    assert "from the mean" in line


def test_clock_skew_over_its_goal_fails(tmp_path):
    status, line = flat(tmp_path, "skew", extra=("--skew-goal", "0.01"))
    assert status == 1
    assert "over the goal" in line


def test_clock_skew_port_register_over_its_goal_fails(tmp_path):
    status, line = flat(tmp_path, "skew", extra=("--port-goal", "0.0"))
    assert status == 1
    assert "from the mean, over the goal" in line


# power per SRAM and tile
def power(tmp_path, instances=None, total=None, sram_mw=None):
    case = CASES / "power"
    config = "tests/cases/checks/power/top.toml"
    if sram_mw is not None:
        config = tmp_path / "top.toml"
        config.write_text(f"[power.macro_mw]\nfakeregfile_128x64 = {sram_mw}\n")
    table = tmp_path / "instances.tsv"
    table.write_text(instances if instances is not None else (case / "instances.tsv").read_text())
    report = json.loads((case / "top_report.json").read_text())
    if total is not None:
        report["figures"]["power_mw"] = total
    report_file = tmp_path / "report.json"
    report_file.write_text(json.dumps(report))
    return run("sram_power.py", "--instances", table, "--report", report_file, "--block-report",
               case / "tile_report.json", "--config", config, "--srams", 2, "--blocks", 2)


def test_power_passes(tmp_path):
    status, line = power(tmp_path)
    assert status == 0, line


def test_power_missing_sram_fails(tmp_path):
    rows = (CASES / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    status, line = power(tmp_path, instances="".join(row for row in rows if "u_mem_1" not in row))
    assert status == 1
    assert "1 instances of fakeregfile_128x64" in line


def test_power_sram_with_kit_internal_power_fails(tmp_path):
    text = (CASES / "power" / "instances.tsv").read_text().replace(
        "u_buffer/u_mem\tfakeregfile_128x64\t0.0\t1.5e-05\t0.0\t1.5e-05",
        "u_buffer/u_mem\tfakeregfile_128x64\t0.0066\t1.5e-05\t0.0\t0.006615")
    status, line = power(tmp_path, instances=text)
    assert status == 1
    assert "u_buffer/u_mem has 9.600 mW of its own" in line


def test_power_sram_with_kit_leakage_fails(tmp_path):
    text = (CASES / "power" / "instances.tsv").read_text().replace(
        "u_buffer/u_mem_1\tfakeregfile_128x64\t0.0\t1.5e-05\t0.0\t1.5e-05",
        "u_buffer/u_mem_1\tfakeregfile_128x64\t0.0\t1.5e-05\t0.0001289\t0.0001439")
    status, line = power(tmp_path, instances=text)
    assert status == 1
    assert "u_buffer/u_mem_1 has 3.129 mW of its own" in line


@pytest.mark.parametrize("sram_mw", [2.0, 4.0])
def test_power_sram_charged_other_than_specified_fails(tmp_path, sram_mw):
    status, line = power(tmp_path, sram_mw=sram_mw)
    assert status == 1
    assert f"has {sram_mw:.3f} mW of its own" in line


def test_power_row_parts_that_do_not_add_up_fail(tmp_path):
    text = (CASES / "power" / "instances.tsv").read_text().replace(
        "u_buffer/u_mem\tfakeregfile_128x64\t0.0\t1.5e-05\t0.0\t1.5e-05",
        "u_buffer/u_mem\tfakeregfile_128x64\t0.0\t1.5e-05\t0.0\t0.000015")
    status, line = power(tmp_path, instances=text.replace("0.000015", "0.000515"))
    assert status == 1
    assert "do not add up" in line


def test_power_total_below_parts_fails(tmp_path):
    status, line = power(tmp_path, total=20.0)
    assert status == 1
    assert "below" in line


def test_power_unparsed_row_fails(tmp_path):
    text = (CASES / "power" / "instances.tsv").read_text() + "broken row\n"
    status, line = power(tmp_path, instances=text)
    assert status == 1
    assert "unparsed" in line


# hand-off views of a small block against its flat timing and its DEF
def views(tmp_path, lib_text=None, lef_text=None, drop=None):
    folder = tmp_path / "views"
    shutil.copytree(CASES / "views", folder)
    if lib_text is not None:
        (folder / "view_small_ss.lib").write_text(lib_text)
    if lef_text is not None:
        (folder / "view_small.lef").write_text(lef_text)
    if drop:
        (folder / drop).unlink()
    libs = KIT / "lib" / "NLDM"
    ss = [libs / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", libs / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
          libs / "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"]
    return run("view_check.py", "--layout", tool("CHECKS_LAYOUT"), "--top", "view_small", "--views", folder,
               "--def", folder / "view_small.def", "--libs", "ss", *ss, "--slew", 20, "--load", 10,
               "--work", tmp_path / "work")


def test_views_pass(tmp_path):
    status, line = views(tmp_path)
    assert status == 0, line
    assert "ready (driven by TIEHIx1_ASAP7_75t_L); rst_n (set false)" in line


def test_views_arc_off_fails(tmp_path):
    text = (CASES / "views" / "view_small_ss.lib").read_text().replace('values("-16.33")', 'values("-10.2")')
    status, line = views(tmp_path, lib_text=text)
    assert status == 1
    assert "d[1] clk rise setup is -10.20 ps in the model, -16.33 ps flat" in line


def test_views_missing_arc_fails(tmp_path):
    hold = 'related_pin : "{}";\n          timing_type : hold_rising;'
    text = (CASES / "views" / "view_small_ss.lib").read_text().replace(hold.format("clk"), hold.format("rst_n"), 1)
    status, line = views(tmp_path, lib_text=text)
    assert status == 1
    assert "d[0] clk fall hold has no path in the model" in line


def test_views_moved_pin_fails(tmp_path):
    lef = (CASES / "views" / "view_small.lef").read_text()
    status, line = views(tmp_path, lef_text=lef.replace("10.716 1.608 10.8 1.632", "10.716 1.632 10.8 1.656"))
    assert status == 1
    assert "pin q[0] has M4 10.716 1.632 10.8 1.656 in the LEF" in line


def test_views_missing_parasitics_fail(tmp_path):
    status, line = views(tmp_path, drop="view_small.spef")
    assert status == 1
    assert "missing" in line


# power by group, from a small layout session's tables
def power_groups(tmp_path, instances=None, summary=None, case="power", taken=None):
    for name, text in (("instances", instances), ("summary", summary)):
        table = tmp_path / f"power.{name}.tsv"
        table.write_text(text if text is not None else (CASES / "power_groups" / f"{case}.{name}.tsv").read_text())
    record = []
    if taken is not None:
        (tmp_path / "taken.tsv").write_text(taken)
        record = ["--taken", tmp_path / "taken.tsv"]
    return run("power_groups.py", "--data", tmp_path / "power", "--design", "small", *record)


def test_power_groups_pass(tmp_path):
    status, line = power_groups(tmp_path)
    assert status == 0, line
    assert "12.906 mW in groups that add up with the macros to 13.206 mW" in line


def test_power_groups_missing_a_cell_fail(tmp_path):
    rows = (CASES / "power_groups" / "power.instances.tsv").read_text().splitlines(keepends=True)
    status, line = power_groups(tmp_path, instances="".join(row for row in rows if not row.startswith("_0412_")))
    assert status == 1
    assert "the groups add up to 11.906 mW against 13.206 mW of report_power (-9.85%, at most 0.5%)" in line


def test_power_groups_within_rounding_pass(tmp_path):
    text = (CASES / "power_groups" / "power.summary.tsv").read_text().replace("1.32059e-02", "1.3260e-02")
    status, line = power_groups(tmp_path, summary=text)
    assert status == 0, line


def test_power_groups_clock_share_above_internal_fails(tmp_path):
    text = (CASES / "power_groups" / "power.instances.tsv").read_text().replace("1.8e-03\t1.0e-04\t2.0e-06\t1.2e-03",
                                                                               "1.8e-03\t1.0e-04\t2.0e-06\t1.9e-03")
    status, line = power_groups(tmp_path, instances=text)
    assert status == 1
    assert "1 registers have a pin whose share is negative, such as count[1]$_DFF_P_" in line


def test_power_groups_unannotated_pins_fail(tmp_path):
    text = (CASES / "power_groups" / "power.summary.tsv").read_text() + "pins\tpropagated\t3\n"
    status, line = power_groups(tmp_path, summary=text)
    assert status == 1
    assert "3 of 203 pins have no annotated activity (1.48%, at most 1%)" in line


def spare_case(name):
    return (CASES / "power_groups" / f"spares.{name}.tsv").read_text()


def test_power_groups_with_a_spare_cluster_pass(tmp_path):
    status, line = power_groups(tmp_path, case="spares")
    assert status == 0, line
    assert "12.908 mW in groups that add up with the macros to 13.208 mW" in line
    assert "14 spare cells drawing 2.490 uW" in line


def test_power_groups_spare_flop_clocked_in_function_fails(tmp_path):
    text = spare_case("summary").replace("spare_clock_pins\t1\t0\t0", "spare_clock_pins\t1\t1\t1")
    status, line = power_groups(tmp_path, summary=text, case="spares")
    assert status == 1
    assert "1 of 1 spare flops' clock pins toggle on the workload, so their clock gates pass" in line


def test_power_groups_spare_flop_clock_carried_through_its_gate_fails(tmp_path):
    text = spare_case("summary").replace("spare_clock_pins\t1\t0\t0", "spare_clock_pins\t1\t1\t0")
    status, line = power_groups(tmp_path, summary=text, case="spares")
    assert status == 1
    assert "1 of 1 spare flops' clock pins toggle with an activity that the analysis carried through" in line


def test_power_groups_spare_flops_without_clock_count_fail(tmp_path):
    text = spare_case("summary").replace("spare_clock_pins\t1\t0\t0\n", "")
    status, line = power_groups(tmp_path, summary=text, case="spares")
    assert status == 1
    assert "does not count the clock pins of the 1 spare flops" in line


def test_power_groups_unknown_spare_kind_fails(tmp_path):
    text = spare_case("instances").replace("spare_00_aoi\t", "spare_00_xor2\t")
    status, line = power_groups(tmp_path, instances=text, case="spares")
    assert status == 1
    assert "spare_00_xor2 looks like a spare cell" in line


def test_power_groups_spare_in_another_class_fails(tmp_path):
    text = spare_case("instances").replace("spare_00_buf\tBUFx4_ASAP7_75t_L\tspare", "spare_00_buf\tBUFx4_ASAP7_75t_L\tlogic")
    status, line = power_groups(tmp_path, instances=text, case="spares")
    assert status == 1
    assert "puts spare_00_buf in the class logic" in line


def taken_case(name):
    return (CASES / "power_groups" / f"taken.{name}.tsv").read_text()


def test_power_groups_with_taken_spares_pass(tmp_path):
    status, line = power_groups(tmp_path, case="taken", taken=taken_case("record"))
    assert status == 0, line
    assert "14.810 mW in groups that add up with the macros to 15.110 mW" in line
    assert "24 spare cells drawing 4.545 uW, 4 taken ones counted as logic or registers" in line


def test_power_groups_taken_spares_without_their_record_fail(tmp_path):
    status, line = power_groups(tmp_path, case="taken")
    assert status == 1
    assert "puts spare_00_inv_0 in the class logic" in line


def test_power_groups_taken_flop_left_with_the_spares_fails(tmp_path):
    text = taken_case("instances").replace("spare_00_flop\tSDFHx1_ASAP7_75t_L\tregister",
                                           "spare_00_flop\tSDFHx1_ASAP7_75t_L\tspare")
    status, line = power_groups(tmp_path, instances=text, case="taken", taken=taken_case("record"))
    assert status == 1
    assert "puts the taken spare_00_flop (SDFHx1_ASAP7_75t_L) in the class spare, not a SDFHx1_ASAP7_75t_L in the " \
           "class register" in line


def test_power_groups_taken_gate_counted_as_register_fails(tmp_path):
    text = taken_case("instances").replace("spare_00_nand2_0\tNAND2x1_ASAP7_75t_L\tlogic",
                                           "spare_00_nand2_0\tNAND2x1_ASAP7_75t_L\tregister")
    status, line = power_groups(tmp_path, instances=text, case="taken", taken=taken_case("record"))
    assert status == 1
    assert "puts the taken spare_00_nand2_0 (NAND2x1_ASAP7_75t_L) in the class register" in line


def test_power_groups_taken_spare_of_another_master_fails(tmp_path):
    record = taken_case("record").replace("spare_00_nor2_1\tNOR2x1_", "spare_00_nor2_1\tNOR2x2_")
    status, line = power_groups(tmp_path, case="taken", taken=record)
    assert status == 1
    assert "puts the taken spare_00_nor2_1 (NOR2x1_ASAP7_75t_L) in the class logic, not a NOR2x2_ASAP7_75t_L" in line


def test_power_groups_untaken_spare_flop_clocked_fails_with_a_record(tmp_path):
    text = taken_case("summary").replace("spare_clock_pins\t1\t0\t0", "spare_clock_pins\t1\t1\t1")
    status, line = power_groups(tmp_path, summary=text, case="taken", taken=taken_case("record"))
    assert status == 1
    assert "1 of 1 spare flops' clock pins toggle on the workload" in line


def test_power_groups_record_naming_a_missing_cell_fails(tmp_path):
    record = taken_case("record") + "spare_02_inv_0\tINVx1_ASAP7_75t_L\tREFUSED clear on a ring reset\t02\t4.0\n"
    status, line = power_groups(tmp_path, case="taken", taken=record)
    assert status == 1
    assert "the record takes spare_02_inv_0, which" in line
    assert "power.instances.tsv lacks" in line


def test_power_groups_record_naming_a_logic_cell_fails(tmp_path):
    record = taken_case("record") + "_0412_\tXOR2xp5_ASAP7_75t_L\tID read decode\t00\t2.0\n"
    status, line = power_groups(tmp_path, case="taken", taken=record)
    assert status == 1
    assert "taken.tsv:6: _0412_ is no spare cell" in line


def test_power_groups_malformed_record_fails(tmp_path):
    record = taken_case("record").replace("REFUSED next state\t00\t6.2", "REFUSED next state\t00")
    status, line = power_groups(tmp_path, case="taken", taken=record)
    assert status == 1
    assert "taken.tsv:3: 4 fields instead of 5" in line


# crosstalk reader, on the files of two small sessions
def crosstalk_session(prefix, coupled, plain=20.0, quiet=None):
    quiet = plain if quiet is None else quiet
    Path(f"{prefix}.summary").write_text(
        f"wire_ff 100\ncoupled_ff 20\nplain_wns {plain}\nplain_tns 0\nplain_boundary {plain}\n"
        f"quiet_wns {quiet}\nquiet_tns 0\nquiet_boundary {quiet}\n"
        f"coupled_wns {coupled}\ncoupled_tns 0\ncoupled_boundary {coupled}\n")
    Path(f"{prefix}.ends.tsv").write_text(f"r1/D\t{plain}\t{quiet}\t{coupled}\n")
    Path(f"{prefix}.nets.tsv").write_text(
        f"n1\tstar\t30.0\t30.0\t{30.0 + plain - coupled}\tBUFx2_ASAP7_75t_L\tb1\t{coupled}\n"
        "n2\tother\t20.0\t20.0\t21.0\tHB1xp67_ASAP7_75t_L\thold1\t15.0\n")
    Path(f"{prefix}.paths.txt").write_text("  1.0 slack (MET)\n")


def crosstalk(tmp_path, setup, hold, pending=None):
    crosstalk_session(tmp_path / "ss", setup)
    crosstalk_session(tmp_path / "ff", hold, plain=9.0)
    arguments = ["--label", "crosstalk small", "--setup", tmp_path / "ss", "--hold", tmp_path / "ff",
                 "--setup-floor", 10, "--hold-floor", 5, "--bar", 0, "--tolerance", 0.5]
    if pending is not None:
        (tmp_path / "pending").write_text(pending)
        arguments += ["--pending", tmp_path / "pending", "--key", "crosstalk-small"]
    result = subprocess.run([sys.executable, str(CHECKS / "crosstalk.py"), *map(str, arguments)], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_crosstalk_above_bar_passes(tmp_path):
    status, output = crosstalk(tmp_path, 2.0, 1.0)
    assert status == 0, output
    assert "PASS crosstalk small" in output


def test_crosstalk_setup_below_bar_fails(tmp_path):
    status, output = crosstalk(tmp_path, -3.0, 1.0)
    assert status == 1
    assert "FAIL crosstalk small: setup -3.0 ps at SS" in output


def test_crosstalk_hold_below_bar_fails(tmp_path):
    status, output = crosstalk(tmp_path, 2.0, -0.2)
    assert status == 1
    assert "FAIL crosstalk small: hold -0.2 ps at FF" in output


def test_crosstalk_listed_miss_is_open(tmp_path):
    status, output = crosstalk(tmp_path, -3.0, 1.0, pending="crosstalk-small  not closed yet\n")
    assert status == 0, output
    assert "OPEN crosstalk small" in output and "FAIL" not in output


def test_crosstalk_listed_item_that_passes_fails(tmp_path):
    status, output = crosstalk(tmp_path, 2.0, 1.0, pending="crosstalk-small  not closed yet\n")
    assert status == 1
    assert "whose row must go" in output


def test_crosstalk_unparsed_line_fails(tmp_path):
    crosstalk_session(tmp_path / "ss", 2.0)
    crosstalk_session(tmp_path / "ff", 1.0, plain=9.0)
    with open(tmp_path / "ss.summary", "a") as summary:
        summary.write("coupled_wns\n")
    result = subprocess.run([sys.executable, str(CHECKS / "crosstalk.py"), "--label", "crosstalk small",
                             "--setup", str(tmp_path / "ss"), "--hold", str(tmp_path / "ff"),
                             "--setup-floor", "10", "--hold-floor", "5", "--bar", "0", "--tolerance", "0.5"],
                            cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout
