import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
LISTER = ROOT / "flow" / "common" / "spare_list.py"
CASE = ROOT / "tests" / "cases" / "spares" / "two_clusters.def"


def spare_list(tmp_path, text=None):
    def_file = tmp_path / "final.def"
    def_file.write_text(CASE.read_text() if text is None else text)
    out = tmp_path / "spares.tsv"
    result = subprocess.run([sys.executable, str(LISTER), "--def", str(def_file), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    return result, out


def test_two_complete_clusters_are_listed(tmp_path):
    result, out = spare_list(tmp_path)
    assert result.returncode == 0, result.stderr
    rows = out.read_text().splitlines()
    assert rows[0] == "instance\tmaster\tx_um\ty_um\torientation\tcluster"
    assert len(rows) == 29
    assert "spare_01_flop\tSDFHx1_ASAP7_75t_L\t51.462\t14.580\tFS\t01" in rows
    assert not any(row.startswith(("_27921_", "FILLER")) for row in rows)
    assert "most 18.0 um at (1.1, 15.4)" in result.stdout


def test_incomplete_cluster_fails(tmp_path):
    text = "".join(line for line in CASE.read_text().splitlines(keepends=True)
                   if "spare_01_oai " not in line and "spare_01_scan " not in line)
    result, out = spare_list(tmp_path, text)
    assert result.returncode == 1
    assert "cluster 01 lacks oai scan" in result.stderr
    assert not out.exists()


def test_unknown_kind_fails(tmp_path):
    result, _ = spare_list(tmp_path, CASE.read_text().replace("spare_00_aoi ", "spare_00_xor2 "))
    assert result.returncode == 1
    assert "spare_00_xor2 looks like a spare cell" in result.stderr


def test_cluster_number_of_one_digit_fails(tmp_path):
    result, _ = spare_list(tmp_path, CASE.read_text().replace("spare_01_tiehi ", "spare_1_tiehi "))
    assert result.returncode == 1
    assert "spare_1_tiehi looks like a spare cell" in result.stderr


def test_buffer_of_another_drive_fails(tmp_path):
    result, _ = spare_list(tmp_path, CASE.read_text().replace("spare_00_buf BUFx4_", "spare_00_buf BUFx2_"))
    assert result.returncode == 1
    assert "spare_00_buf is a BUFx2_ASAP7_75t_L, which is no buf spare" in result.stderr


def test_level_without_spares_fails(tmp_path):
    text = "".join(line for line in CASE.read_text().splitlines(keepends=True)
                   if "spare_" not in line and not line.lstrip().startswith("+"))
    result, _ = spare_list(tmp_path, text)
    assert result.returncode == 1
    assert "holds no spare cells" in result.stderr


def test_unplaced_spare_fails(tmp_path):
    text = CASE.read_text().replace("spare_00_gate ICGx1_ASAP7_75t_L + FIXED ( 20412 14040 ) N",
                                    "spare_00_gate ICGx1_ASAP7_75t_L + UNPLACED")
    result, _ = spare_list(tmp_path, text)
    assert result.returncode == 1
    assert "spare_00_gate is not placed" in result.stderr


def test_level_without_rows_fails(tmp_path):
    text = "".join(line for line in CASE.read_text().splitlines(keepends=True) if not line.startswith("ROW "))
    result, _ = spare_list(tmp_path, text)
    assert result.returncode == 1
    assert "has no rows" in result.stderr
