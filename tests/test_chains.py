import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "chains"
CHAIN_TRACE = ROOT / "flow" / "metal" / "chains.tcl"
CHAIN_TABLE = ROOT / "flow" / "metal" / "chain_table.py"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [KIT / "asap7_tech_1x_201209.lef", KIT / "asap7sc7p5t_28_L_1x_220121a.lef"]
CHAIN_DEF = (CASES / "chain.def").read_text()
ORDER = (CASES / "chain_order.txt").read_text()


def layout():
    # make chains-test hands over the layout command, which the tests never name
    command = os.environ.get("CHAINS_LAYOUT")
    if not command:
        pytest.fail("CHAINS_LAYOUT is not set; run the tests through 'make chains-test'")
    return shlex.split(command)


def edit(text, old, new):
    assert text.count(old) == 1, f"'{old}' occurs {text.count(old)} times"
    return text.replace(old, new)


def trace(folder, def_text, order=ORDER):
    for lef in LEFS:
        assert lef.is_file(), f"the kit's LEF {lef} is missing; set FLOW_HOME"
    (folder / "case.def").write_text(def_text)
    (folder / "order.txt").write_text(order)
    loader = folder / "load.tcl"
    loader.write_text("".join(f"read_lef {lef}\n" for lef in LEFS)
                      + f"read_def {folder / 'case.def'}\nwrite_db {folder / 'case.odb'}\n")
    loaded = subprocess.run(layout() + [str(loader)], capture_output=True, text=True, timeout=300, cwd=ROOT)
    assert loaded.returncode == 0 and (folder / "case.odb").is_file(), loaded.stdout + loaded.stderr
    environment = dict(os.environ, LAYOUT_DB=str(folder / "case.odb"), CHAIN_TABLE=str(folder / "order.txt"),
                       CHAIN_FILE=str(folder / "chains.json"))
    return subprocess.run(layout() + [str(CHAIN_TRACE)], capture_output=True, text=True, timeout=300, cwd=ROOT,
                          env=environment)


def test_chain_is_traced_with_order_length_and_inversion(tmp_path):
    result = trace(tmp_path, CHAIN_DEF)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan_out[0]: 3 flops, 4 inverting cells" in result.stdout
    chain, = json.loads((tmp_path / "chains.json").read_text())["chains"]
    assert chain == {"clock": "clk", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]", "length": 3,
                     "inverting_cells": 4, "output_inverted": False,
                     "cells": ["first", "second", "spare_00_flop"]}


def test_extra_inverter_turns_the_output(tmp_path):
    text = edit(CHAIN_DEF, "repeater BUFx2_ASAP7_75t_L", "repeater INVx2_ASAP7_75t_L")
    result = trace(tmp_path, text)
    assert result.returncode == 0, result.stdout + result.stderr
    chain, = json.loads((tmp_path / "chains.json").read_text())["chains"]
    assert chain["inverting_cells"] == 5 and chain["output_inverted"] is True


def test_broken_link_fails(tmp_path):
    text = edit(CHAIN_DEF, "- link_y ( link Y ) ( second SI ) ;", "- link_y ( second SI ) ;")
    result = trace(tmp_path, text)
    assert result.returncode != 0
    assert "link_y on the chain of scan_out[0] has no driver" in result.stdout + result.stderr


def test_chain_from_another_port_fails(tmp_path):
    result = trace(tmp_path, CHAIN_DEF, ORDER.replace("chain clk scan_in[0]", "chain clk scan_en"))
    assert result.returncode != 0
    assert "chain of scan_out[0] starts at scan_in[0]" in result.stdout + result.stderr


def test_chain_of_two_clocks_fails(tmp_path):
    text = edit(CHAIN_DEF, "( clock_buffer Y ) ( first CLK ) ( second CLK )", "( clock_buffer Y ) ( second CLK )")
    text = edit(text, "- other_clk ( PIN other_clk ) ;", "- other_clk ( PIN other_clk ) ( first CLK ) ;")
    result = trace(tmp_path, text)
    assert result.returncode != 0
    assert "chain of scan_out[0] mixes clocks" in result.stdout + result.stderr


def test_logic_gate_on_a_link_fails(tmp_path):
    text = edit(CHAIN_DEF, "repeater BUFx2_ASAP7_75t_L", "repeater NAND2x1_ASAP7_75t_L")
    text = edit(text, "( second QN ) ( repeater A )", "( second QN ) ( repeater A ) ( repeater B )")
    result = trace(tmp_path, text)
    assert result.returncode != 0
    assert "repeater (NAND2x1_ASAP7_75t_L) on the chain of scan_out[0] is no scan link" in result.stdout + result.stderr


def test_chain_order_lists_each_chain_and_its_cells(tmp_path):
    chains = {"chains": [{"clock": "clk", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]",
                          "cells": ["first", "second", "spare_00_flop"]}]}
    (tmp_path / "chains.json").write_text(json.dumps(chains))
    result = subprocess.run([sys.executable, str(CHAIN_TABLE), "--chains", str(tmp_path / "chains.json"),
                             "--out", str(tmp_path / "order.txt")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "order.txt").read_text() == ORDER


def test_chain_order_without_chains_fails(tmp_path):
    (tmp_path / "chains.json").write_text(json.dumps({"flops": []}))
    result = subprocess.run([sys.executable, str(CHAIN_TABLE), "--chains", str(tmp_path / "chains.json"),
                             "--out", str(tmp_path / "order.txt")], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
