from pathlib import Path

from model.make_vectors import main

CASES = Path(__file__).resolve().parents[1] / "cases"
WIDTHS = {"registers": 44, "ingress": 497, "egress": 417, "responses": 128,
          "admissions": 64, "counters": 32}


def test_vectors_are_current_and_well_formed(tmp_path):
    main(["make_vectors", str(tmp_path)])
    for kind, bits in WIDTHS.items():
        name = f"basic_{kind}.hex"
        lines = (tmp_path / name).read_text().split()
        assert int(lines[0], 16) == len(lines) - 1
        assert all(len(line) == (bits + 3) // 4 for line in lines)
        assert (CASES / name).read_text() == (tmp_path / name).read_text()


def test_ingress_beats_end_frames_with_tlast():
    lines = (CASES / "basic_ingress.hex").read_text().split()[1:]
    beats = [int(line, 16) for line in lines]
    firsts = [beat for beat in beats if beat >> 489 == 64]
    lasts = [beat for beat in beats if beat >> 488 & 1]
    assert len(firsts) == len(lasts) == 18
