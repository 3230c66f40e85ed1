import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "top" / "bump_map.py"
DEF = ROOT / "tests" / "cases" / "bumps" / "small.def"


def bump_map(tmp_path, text):
    source = tmp_path / "small.def"
    source.write_text(text)
    out = tmp_path / "bumps.toml"
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(source), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_bumps_alternate_and_sit_on_their_straps(tmp_path):
    result, out = bump_map(tmp_path, DEF.read_text())
    assert result.returncode == 0, result.stderr
    sources = tomllib.loads(out.read_text())["power"]["sources"]
    # two columns by two rows: VDD at the south-west and north-east
    assert sorted({(x, y) for _, x, y in sources["VDD"]}) == sorted(
        (x, y + step) for x, y in [(7.68, 15.0), (18.48, 15.0), (29.28, 40.0), (40.08, 40.0)]
        for step in (-6.0, 0.0, 6.0))
    assert sorted({x for _, x, _ in sources["VSS"]}) == [5.08, 15.88, 26.68, 37.48]
    assert {y for _, _, y in sources["VSS"]} == {9.0, 15.0, 21.0, 34.0, 40.0, 46.0}


def test_rail_without_straps_fails(tmp_path):
    text = DEF.read_text().replace("SHAPE STRIPE ( 5080", "SHAPE RING ( 5080").replace(
        "SHAPE STRIPE ( 15880", "SHAPE RING ( 15880").replace("SHAPE STRIPE ( 26680", "SHAPE RING ( 26680")
    result, out = bump_map(tmp_path, text)
    assert result.returncode != 0
    assert "fewer than two M9 straps on VSS" in result.stderr
