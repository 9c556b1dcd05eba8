import filecmp
import math

import pytest

import gen_cases

CASES = gen_cases.CASES


@pytest.fixture(scope="module")
def regenerated(tmp_path_factory):
    directory = tmp_path_factory.mktemp("cases")
    gen_cases.generate(directory, gen_cases.rtl_ffe_taps())
    return directory


def committed_files():
    # the locked README.rst and the folder contexts are kept but no longer generated
    relative = (path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
    return sorted(path for path in relative if path.name != "README.rst" and path.parts[0] != "contexts")


def test_regeneration_matches_committed_files(regenerated):
    fresh = sorted(path.relative_to(regenerated) for path in regenerated.rglob("*") if path.is_file())
    assert fresh == committed_files()
    for relative in fresh:
        assert filecmp.cmp(regenerated / relative, CASES / relative, shallow=False), relative


@pytest.mark.parametrize("name", sorted(gen_cases.CASE_BUILDERS))
def test_case_files_agree(name):
    directory = CASES / name
    read = lambda filename: [int(line, 16) for line in (directory / filename).read_text().split()]
    counts = read("counts.hex")
    dwells = read("dwells.hex")
    beats = read("dwell_llr.hex")
    assert counts[0] == len(dwells) == len(beats)
    assert counts[1] == len(read("config.hex"))
    for carrier in range(4):
        symbols = sum((row >> (16 * carrier)) & 0xFFFF for row in dwells)
        llrs = read(f"llr_c{carrier}.hex")
        assert counts[2 + carrier] == len(read(f"symbols_c{carrier}.hex")) == symbols
        assert counts[6 + carrier] == len(llrs) == sum((row >> (16 * carrier)) & 0xFFFF for row in beats)
        assert sum(beat >> 40 & 1 for beat in llrs) == sum(1 for row in beats if (row >> (16 * carrier)) & 0xFFFF)
        assert sum(beat >> 41 & 1 for beat in llrs) == sum(beat >> 40 & 1 for beat in llrs)
    gaps = [beat >> 36 for beat in read("config.hex")]
    assert gaps == sorted(gaps) and gaps[-1] < counts[0]
    assert all((beat >> 32) & 0xF in (14, 15) for beat in read("config.hex"))


def test_lms_track_bits_agree_with_llrs():
    directory = CASES / "lms_track"
    read = lambda filename: [int(line, 16) for line in (directory / filename).read_text().split()]
    for carrier in range(4):
        llrs = read(f"llr_c{carrier}.hex")
        bits = read(f"bits_c{carrier}.hex")
        assert len(bits) == len(llrs)
        for beat, value in zip(llrs, bits):
            assert value >> 16 == 0
            for field in range(8):
                llr = (beat >> (5 * field)) & 0x1F
                llr -= 32 if llr & 0x10 else 0
                if value >> (8 + field) & 1:
                    assert (llr < 0) == bool(value >> field & 1) and llr != 0
                else:
                    assert llr == 0 and not value >> field & 1


def test_workload_decisions_mostly_right():
    builder = gen_cases.case_workload(gen_cases.rtl_ffe_taps())
    errors, total = builder.decision_errors()
    assert total > 4000
    assert errors / total < 0.01
    modulations = {record.decision for dwell in builder.payloads for _, result in dwell
                   for record in result.stream if record.stage == "payload"}
    assert len(modulations) == 20


def test_lms_and_loop_converge():
    builder = gen_cases.case_min_dwell(gen_cases.rtl_ffe_taps())
    for dwell, results in enumerate(builder.payloads):
        for carrier, (points, result) in enumerate(results):
            modulation = gen_cases.modulation_cycle(dwell, carrier)
            tail = [r for r in result.stream if r.stage == "payload"][-64:]
            power = sum(r.error[0] ** 2 + r.error[1] ** 2 for r in tail) / len(tail)
            # within 4 dB of the channel's own signal-to-noise ratio
            assert 10 * math.log10(65536 / power) > gen_cases.SNR_DB[modulation] - 4
            assert all(r.decision == p for r, p in zip(tail, points[-64:]))
