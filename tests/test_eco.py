import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
GENERATOR = ROOT / "flow" / "eco" / "frozen_table.py"
CASES = ROOT / "tests" / "cases" / "eco"


def frozen(tmp_path, changes_text):
    changes = tmp_path / "changes.txt"
    changes.write_text(changes_text)
    out = tmp_path / "frozen.toml"
    result = subprocess.run([sys.executable, str(GENERATOR), "--changes", str(changes),
                             "--start", "build/top/final.def", "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result, out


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
