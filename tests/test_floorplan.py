import importlib.util
import pathlib
import tomllib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SPEC = importlib.util.spec_from_file_location("floorplan", ROOT / "flow" / "floorplan.py")
floorplan = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(floorplan)

# four-class outline and PHY box, whose top edge is not exact in binary floating point
DIE = (143.424, 213.03)
OPENING = (35.856, 2.16, 107.856, 26.16)


@pytest.fixture
def bumps(tmp_path):
    grid = floorplan.upper_grid(OPENING)
    path = tmp_path / "bumps.toml"
    floorplan.write_bumps(path, "test", DIE[0], DIE[1], grid, OPENING)
    return grid, tomllib.loads(path.read_text())["power"]["sources"]


def test_points_clear_of_opening_and_inside_die(bumps):
    _, sources = bumps
    for net, points in sources.items():
        assert points, net
        for layer, x, y in points:
            assert layer == "M9"
            assert 0.0 <= x <= DIE[0] and 0.0 <= y <= DIE[1]
            inside = OPENING[0] < x < OPENING[2] and OPENING[1] < y < OPENING[3]
            assert not inside, (net, x, y)


def test_points_on_own_straps(bumps):
    grid, sources = bumps
    offsets = {"VDD": grid["vdd_offset"], "VSS": grid["vss_offset"]}
    for net, points in sources.items():
        for _, x, _ in points:
            steps = (x - offsets[net]) / grid["pitch"]
            assert abs(steps - round(steps)) < 1e-6, (net, x)


@pytest.mark.parametrize("net", ["VDD", "VSS"])
def test_first_row_covers_phy_face(bumps, net):
    # the row that abuts the opening carries pads of both nets along the PHY's face
    _, sources = bumps
    row = sorted(x for _, x, y in sources[net] if OPENING[3] < y < OPENING[3] + floorplan.BUMP_PAD)
    centres = []
    group = []
    for x in row:
        if group and x - group[-1] > floorplan.BUMP_PAD:
            centres.append(sum(group) / len(group))
            group = []
        group.append(x)
    if group:
        centres.append(sum(group) / len(group))
    half = floorplan.BUMP_PAD / 2
    over_face = [c for c in centres if OPENING[0] - half < c < OPENING[2] + half]
    assert len(over_face) >= 2, (net, centres)
