"""The floorplan check passes a small good layout and fails each kind of fault in a copy."""

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan"


def run(tmp_path, def_text=None, settings=None, chains=None, stages=("placed",)):
    placed = tmp_path / "placed.def"
    placed.write_text(def_text if def_text is not None else (CASE / "placed.def").read_text())
    settings_file = tmp_path / "settings.txt"
    settings_file.write_text(settings if settings is not None else (CASE / "settings.txt").read_text())
    chain_file = tmp_path / "chains.json"
    chain_file.write_text(json.dumps(chains) if chains is not None else (CASE / "chains.json").read_text())
    command = [sys.executable, str(ROOT / "flow" / "check_floorplan.py"), "--rules", str(CASE / "rules.toml"),
               "--lef", str(CASE / "cells.lef"), "--settings", str(settings_file), "--chains", str(chain_file)]
    for stage in stages:
        command += ["--def", f"{stage}={placed}"]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_layout_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout


def test_good_routed_layout_passes(tmp_path):
    result = run(tmp_path, stages=("placed", "routed"))
    assert result.returncode == 0, result.stdout
    assert "FAIL" not in result.stdout


def test_pin_on_the_wrong_edge_fails(tmp_path):
    text = (CASE / "placed.def").read_text().replace("+ FIXED ( 19958 4500 ) N", "+ FIXED ( 42 4500 ) N")
    result = run(tmp_path, def_text=text)
    assert result.returncode == 1
    assert "not on the east edge: out_b" in result.stdout


def test_routing_layer_setting_fails(tmp_path):
    result = run(tmp_path, settings="MIN_ROUTING_LAYER: M2\nMAX_ROUTING_LAYER: M7\n")
    assert result.returncode == 1
    assert "MAX_ROUTING_LAYER is M7" in result.stdout


def test_chain_out_of_order_fails(tmp_path):
    chains = json.loads((CASE / "chains.json").read_text())
    chains["chains"][0]["cells"].reverse()
    result = run(tmp_path, chains=chains)
    assert result.returncode == 1
    assert "is not driven by" in result.stdout


def test_missing_stage_fails(tmp_path):
    result = run(tmp_path, stages=("floorplan",))
    assert result.returncode == 1
    assert "no DEF of stage 'placed'" in result.stdout


CORRIDOR = "corridor north (5.500, 7.000) to (6.500, 10.000)"


def test_cell_in_corridor_fails(tmp_path):
    text = (CASE / "placed.def").read_text().replace("out_buffer BUFx2_TEST + PLACED ( 17000 4000 )",
                                                     "out_buffer BUFx2_TEST + PLACED ( 5800 8000 )")
    result = run(tmp_path, def_text=text)
    assert result.returncode == 1
    assert f"FAIL: {CORRIDOR}, placed: 1 cells inside out_buffer" in result.stdout


def test_signal_wire_in_corridor_fails(tmp_path):
    text = (CASE / "placed.def").read_text().replace("NEW M6 ( 10000 8000 ) ( 3200 8000 )",
                                                     "NEW M6 ( 10000 8000 ) ( 3200 8000 )\n      NEW M3 ( 6000 7600 ) ( * 9400 )")
    result = run(tmp_path, def_text=text, stages=("placed", "routed"))
    assert result.returncode == 1
    assert f"FAIL: {CORRIDOR}, routed: 1 signal nets on M3 clk" in result.stdout


def test_via_in_corridor_fails(tmp_path):
    text = (CASE / "placed.def").read_text().replace("NEW M5 ( 9200 8000 ) VIA56 ;",
                                                     "NEW M5 ( 9200 8000 ) VIA56\n      NEW M5 ( 6000 8000 ) VIA56 ;")
    result = run(tmp_path, def_text=text, stages=("placed", "routed"))
    assert result.returncode == 1
    assert f"FAIL: {CORRIDOR}, routed: 1 signal nets on M5 clk" in result.stdout


def test_corridor_open_on_a_layer_fails(tmp_path):
    text = (CASE / "placed.def").read_text().replace(
        "- LAYER M4 RECT ( 4000 5000 ) ( 8000 7000 ) RECT ( 5500 7000 ) ( 6500 10000 ) ;",
        "- LAYER M4 RECT ( 4000 5000 ) ( 8000 7000 ) ;")
    result = run(tmp_path, def_text=text)
    assert result.returncode == 1
    assert f"FAIL: {CORRIDOR}: routing blockage on M4" in result.stdout
    assert "FAIL: keep-out" not in result.stdout
