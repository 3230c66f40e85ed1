import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
GENERATOR = ROOT / "flow" / "eco" / "frozen_table.py"
CASES = ROOT / "tests" / "cases" / "eco"


SPARE_CHECK = ROOT / "flow" / "eco" / "spare_check.py"
SPARES = (CASES / "spares.txt").read_text()


def frozen(tmp_path, changes_text, spares_text=SPARES):
    changes = tmp_path / "changes.txt"
    changes.write_text(changes_text)
    spares = tmp_path / "spares.txt"
    spares.write_text(spares_text)
    out = tmp_path / "frozen.toml"
    result = subprocess.run([sys.executable, str(GENERATOR), "--changes", str(changes),
                             "--start", "build/top/final.def", "--spares", str(spares), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result, out


def spare_check(tmp_path, result_text, base_text=SPARES):
    base = tmp_path / "spares_start.txt"
    base.write_text(base_text)
    result = tmp_path / "spares_result.txt"
    result.write_text(result_text)
    return subprocess.run([sys.executable, str(SPARE_CHECK), "--base", str(base), "--result", str(result)],
                          capture_output=True, text=True, timeout=60)


def test_frozen_table_names_new_registers_and_removed_gates(tmp_path):
    result, out = frozen(tmp_path, (CASES / "changes.txt").read_text())
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert '"u_loop_filter.votes*"' in text
    assert '"u_ring.u_regs.view_weak*"' in text
    assert '"_22223_"' in text and '"_22224_"' in text
    assert "eco_30605_" not in text and "hold12345" not in text
    assert 'start = "build/top/final.def"' in text


def test_frozen_table_names_moved_start_gates(tmp_path):
    text = (CASES / "changes.txt").read_text() + "resized _1_ INVx2_ASAP7_75t_L\nmoved _2_ INVx1_ASAP7_75t_L\n"
    result, out = frozen(tmp_path, text)
    assert result.returncode == 0, result.stderr
    table = out.read_text()
    assert '"_1_"' not in table and '"_2_"' in table
    assert "1 start gates shift" in table and "1 more take another master" in table


def test_frozen_table_unparsed_line_fails(tmp_path):
    text = (CASES / "changes.txt").read_text() + "swapped _1_ INVx1_ASAP7_75t_L\n"
    result, _ = frozen(tmp_path, text)
    assert result.returncode != 0
    assert "unparsed" in result.stderr


def test_frozen_table_without_changes_fails(tmp_path):
    result, _ = frozen(tmp_path, "")
    assert result.returncode != 0


def test_frozen_table_names_leaf_buffers_of_new_registers(tmp_path):
    text = (CASES / "changes.txt").read_text() + "added eco_clock_leaf_0 BUFx3_ASAP7_75t_L\n"
    result, out = frozen(tmp_path, text)
    assert result.returncode == 0, result.stderr
    table = out.read_text()
    assert '"eco_clock_leaf_*"' in table and "on 1 leaf buffers of their own" in table


def test_frozen_table_lists_each_spare(tmp_path):
    result, out = frozen(tmp_path, (CASES / "changes.txt").read_text())
    assert result.returncode == 0, result.stderr
    table = out.read_text()
    assert "# 6 spare cells (1 flops)" in table
    assert ("# spare_00_flop SDFHx1_ASAP7_75t_L (12798, 9450) MX FIRM: CLK=spare_00_gclk D=spare_00_lo "
            "QN=spare_00_qn SE=scan_en SI=_14205_") in table
    assert "spare_00_inv_0" not in table.split("]")[0]


def test_frozen_table_without_spares_fails(tmp_path):
    result, _ = frozen(tmp_path, (CASES / "changes.txt").read_text(), "")
    assert result.returncode != 0
    assert "no spare cell" in result.stderr


def test_spare_check_passes_on_the_same_spares(tmp_path):
    result = spare_check(tmp_path, SPARES)
    assert result.returncode == 0, result.stdout
    assert "PASS spares: 6 spare cells (1 flops)" in result.stdout


def test_spare_check_fails_on_a_used_spare(tmp_path):
    used = SPARES.replace("pin spare_00_inv_0 Y -", "pin spare_00_inv_0 Y eco_net7")
    result = spare_check(tmp_path, used)
    assert result.returncode != 0
    assert "FAIL spares: spare_00_inv_0/Y is on eco_net7, was on -" in result.stdout


def test_spare_check_fails_on_a_new_load_of_a_tie_net(tmp_path):
    loaded = SPARES.replace("spare_00_tiehi/H\n", "spare_00_tiehi/H eco30123/A\n")
    result = spare_check(tmp_path, loaded)
    assert result.returncode != 0
    assert "net spare_00_hi gains eco30123/A" in result.stdout


def test_spare_check_fails_on_a_moved_or_lost_spare(tmp_path):
    moved = SPARES.replace("cell spare_00_gate ICGx1_ASAP7_75t_L 14148 9450", "cell spare_00_gate ICGx1_ASAP7_75t_L 14310 9450")
    result = spare_check(tmp_path, moved)
    assert result.returncode != 0
    assert "spare_00_gate is ICGx1_ASAP7_75t_L 14310 9450 MX FIRM" in result.stdout
    lost = "\n".join(line for line in SPARES.splitlines() if "spare_00_tielo" not in line.split()[1:2])
    result = spare_check(tmp_path, lost)
    assert result.returncode != 0
    assert "spare_00_tielo is gone" in result.stdout


def test_spare_check_fails_on_a_new_chain_link(tmp_path):
    relinked = SPARES.replace("pin spare_00_flop SI _14205_", "pin spare_00_flop SI u_config.pending_votes_qn")
    result = spare_check(tmp_path, relinked)
    assert result.returncode != 0
    assert "spare_00_flop/SI is on u_config.pending_votes_qn, was on _14205_" in result.stdout


def test_spare_check_fails_without_spares_or_on_an_unparsed_line(tmp_path):
    result = spare_check(tmp_path, SPARES, "")
    assert result.returncode != 0
    assert "no spare cell" in result.stdout
    result = spare_check(tmp_path, SPARES + "kept spare_00_inv_0\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_spare_check_fails_on_a_register_put_behind_a_spare_flop(tmp_path):
    relinked = SPARES.replace("load spare_00_qn u_feeder", "load spare_00_qn u_ring.u_regs.votes\\[0\\]$_DFFE_PP_/SI\nload spare_00_qx u_feeder")
    result = spare_check(tmp_path, relinked)
    assert result.returncode != 0
    assert "net spare_00_qn reaches u_ring.u_regs.votes" in result.stdout
