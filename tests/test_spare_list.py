import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
LISTER = ROOT / "flow" / "common" / "spare_list.py"
CASE = ROOT / "tests" / "cases" / "spares" / "two_clusters.def"
TAKEN = ROOT / "tests" / "cases" / "spares" / "taken.tsv"


def spare_list(tmp_path, text=None, taken=None):
    def_file = tmp_path / "final.def"
    def_file.write_text(CASE.read_text() if text is None else text)
    out = tmp_path / "spares.tsv"
    record = []
    if taken is not None:
        (tmp_path / "taken.tsv").write_text(taken)
        record = ["--taken", str(tmp_path / "taken.tsv")]
    result = subprocess.run([sys.executable, str(LISTER), "--def", str(def_file), "--out", str(out), *record],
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


# spares taken by a metal revision
def test_taken_spares_are_left_off(tmp_path):
    result, out = spare_list(tmp_path, taken=TAKEN.read_text())
    assert result.returncode == 0, result.stderr
    rows = out.read_text().splitlines()
    assert len(rows) == 25
    names = {row.split("\t")[0] for row in rows}
    assert not names & {"spare_01_nand2_0", "spare_01_nor2_1", "spare_01_inv_0", "spare_01_flop"}
    assert {"spare_00_flop", "spare_01_nand2_1", "spare_01_nor2_0", "spare_01_inv_1"} <= names
    assert "24 spare cells in 2 clusters of 14 with 4 taken ones left off" in result.stdout
    assert "reach to an untaken flop (1 left): median 16.0 um, 95% 43.0 um, most 46.0 um at (65.1, 15.4)" \
        in result.stdout
    assert "reach to an untaken inv_0 (1 left)" in result.stdout
    assert "inv_1" not in result.stdout


def test_every_taken_kind_is_reported(tmp_path):
    record = TAKEN.read_text() + "spare_00_flop\tSDFHx1_ASAP7_75t_L\tREFUSED register, second copy\t00\t9.0\n"
    result, _ = spare_list(tmp_path, taken=record)
    assert result.returncode == 0, result.stderr
    assert "every flop is taken" in result.stdout


def test_taken_spares_leave_an_incomplete_cluster_failing(tmp_path):
    text = "".join(line for line in CASE.read_text().splitlines(keepends=True) if "spare_01_oai " not in line)
    result, out = spare_list(tmp_path, text, taken=TAKEN.read_text())
    assert result.returncode == 1
    assert "cluster 01 lacks oai" in result.stderr
    assert not out.exists()


def test_taken_spare_that_the_def_lacks_fails(tmp_path):
    record = TAKEN.read_text() + "spare_02_nand2_1\tNAND2x1_ASAP7_75t_L\tID read decode, bit 2\t02\t20.0\n"
    result, out = spare_list(tmp_path, taken=record)
    assert result.returncode == 1
    assert "takes spare_02_nand2_1, which the DEF lacks" in result.stderr
    assert not out.exists()


def test_taken_spare_removed_from_the_def_fails(tmp_path):
    text = "".join(line for line in CASE.read_text().splitlines(keepends=True) if "spare_01_nor2_1 " not in line)
    result, _ = spare_list(tmp_path, text, taken=TAKEN.read_text())
    assert result.returncode == 1
    assert "takes spare_01_nor2_1, which the DEF lacks" in result.stderr


def test_taken_cell_that_is_no_spare_fails(tmp_path):
    record = TAKEN.read_text() + "_27921_\tINVx1_ASAP7_75t_L\tID read decode, bit 2\t01\t2.0\n"
    result, _ = spare_list(tmp_path, taken=record)
    assert result.returncode == 1
    assert "taken.tsv:6: _27921_ is no spare cell" in result.stderr


def test_missing_record_fails(tmp_path):
    result = subprocess.run([sys.executable, str(LISTER), "--def", str(CASE), "--out", str(tmp_path / "spares.tsv"),
                             "--taken", str(tmp_path / "absent.tsv")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "absent.tsv: missing" in result.stderr


@pytest.mark.parametrize("old, new, message", [
    ("REFUSED next state\t01\t6.2", "REFUSED next state\t01", "taken.tsv:3: 4 fields instead of 5"),
    ("REFUSED next state\t01", "REFUSED\tnext state\t01", "taken.tsv:3: 6 fields instead of 5"),
    ("\t01\t8.1", "\t01\tabout 8", "spare_01_flop has the wire length about 8"),
    ("\t01\t8.1", "\t01\t-8.1", "spare_01_flop has the wire length -8.1"),
    ("\t01\t8.1", "\t01\tnan", "spare_01_flop has the wire length nan"),
    ("register\t01\t", "register\t1\t", "spare_01_flop is in cluster 01, not 1"),
    ("register\t01\t", "register\t00\t", "spare_01_flop is in cluster 01, not 00"),
    ("\tREFUSED register\t", "\t\t", "spare_01_flop has no master or no function"),
    ("function\tcluster", "cluster\tfunction", "taken.tsv:1: the header is not instance master function cluster"),
    ("spare_01_inv_0\tINVx1_", "spare_01_nand2_0\tNAND2x1_", "taken.tsv:4: spare_01_nand2_0 is taken twice"),
    ("spare_01_nor2_1\tNOR2x1_", "spare_01_nor2_1\tNAND2x1_", "spare_01_nor2_1 is a NAND2x1_ASAP7_75t_L, which is no"),
    ("spare_01_nor2_1\tNOR2x1_", "spare_01_nor2_1\tNOR2x2_",
     "takes spare_01_nor2_1 as a NOR2x2_ASAP7_75t_L, but the DEF has a NOR2x1_ASAP7_75t_L"),
    ("spare_01_flop\t", "spare_01_flip\t", "spare_01_flip looks like a spare cell"),
])
def test_malformed_record_fails(tmp_path, old, new, message):
    record = TAKEN.read_text()
    assert old in record
    result, out = spare_list(tmp_path, taken=record.replace(old, new, 1))
    assert result.returncode == 1
    assert message in result.stderr
    assert not out.exists()


def test_record_without_spares_fails(tmp_path):
    result, _ = spare_list(tmp_path, taken=TAKEN.read_text().splitlines(keepends=True)[0])
    assert result.returncode == 1
    assert "taken.tsv names no spare cell" in result.stderr
