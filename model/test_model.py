"""Self-check of the reference model's arithmetic and a few hand-worked values."""

import random
import sys
import traceback

import gen_cases
from balas_req_model import (
    BalasReqModel,
    cmul,
    main_taps,
    pack_symbol,
    radius_error,
    round_half_up,
    rounded_tap,
    rotated_gain,
    sat,
    shift_right,
    signed,
    step_size,
    tail_error,
    unpack_output,
    unpack_symbol,
)


def test_helpers():
    assert sat(200, 8) == 127
    assert sat(-200, 8) == -128
    assert sat(-8, 4) == -8
    assert sat(8, 4) == 7
    assert shift_right(-1, 3) == -1
    assert shift_right(-9, 3) == -2
    assert round_half_up(5, 1) == 3
    assert round_half_up(-5, 1) == -2
    assert round_half_up(-6, 2) == -1
    assert step_size(-7, 0) == -7
    assert step_size(96, 6) == 2
    assert signed(0xFF, 8) == -1
    assert signed(0x7F00, 16) == 32512
    assert cmul((1, 2), (3, 4)) == (-5, 10)


def test_taps_and_gains():
    assert rounded_tap((32767, -32768)) == (127, -128)
    assert rounded_tap((16384, -16384)) == (64, -64)
    assert rounded_tap((-129, 127)) == (-1, 0)
    assert rotated_gain((24576, 24576), (90, 90)) == (0, 31)
    assert rotated_gain((-24576, -24576), (90, 90)) == (0, -32)
    assert rotated_gain((32767, 0), (127, 0)) == (31, 0)
    assert rotated_gain((1024, 0), (127, 0)) == (1, 0)


def test_radius_error():
    assert radius_error(((96, 96), (288, 288)), [1152, 5760, 10368], [3456, 8064]) == ((0, 0), (0, 0))
    assert radius_error(((0, 0), (511, -512)), [1152, 5760, 10368], [3456, 8064]) == ((0, 0), (-8, 7))


def test_reset_values():
    expected = {0x00: 0x0003, 0x03: 0x00A6, 0x04: 8, 0x05: 16, 0x06: 24, 0x07: 32,
                0x08: 1152, 0x09: 5760, 0x0A: 10368, 0x0B: 3456, 0x0C: 8064,
                0x40: 16384, 0x52: 16384}
    for s in range(8):
        for k in range(4):
            expected[0x20 + 4 * s + k] = 0x7F00
    model = BalasReqModel(2)
    seen = []
    for cycle in range(4 + 3 + 128 + 12):
        rst_n = int(cycle >= 4)
        address = cycle - 7
        valid = int(0 <= address < 128)
        out = model.step(rst_n, valid, 1, 0, 0, (1 << 31) | (address << 24) if valid else 0)
        if out.out_valid:
            assert out.out_config == 1
            seen.append(out.out_data)
    assert len(seen) == 128
    for address, word in enumerate(seen):
        assert word >> 32 == address
        assert word & 0xFFFFFFFF == expected.get(address, 0), hex(address)


def test_identity_path():
    model = BalasReqModel(2)
    symbol = ((24, -72), (72, 24))
    outputs = []
    for cycle in range(24):
        rst_n = int(cycle >= 4)
        valid = int(cycle == 7)
        outputs.append(model.step(rst_n, valid, 0, valid, 3, pack_symbol(symbol) if valid else 0))
    assert [o.in_ready for o in outputs[:8]] == [0, 0, 0, 0, 0, 0, 0, 1]
    assert unpack_symbol(pack_symbol(symbol)) == symbol
    delivered = [(cycle, o) for cycle, o in enumerate(outputs) if o.out_valid]
    assert len(delivered) == 1
    cycle, out = delivered[0]
    assert cycle == 17
    assert (out.out_config, out.out_burst_start, out.out_subcarrier) == (0, 1, 3)
    assert unpack_output(out.out_data) == ((96, -288), (288, 96))


def test_tail_error():
    # main taps rounded to 4 bits, index 0 of each arm
    h = [(64, -64), (7, 8), (127, -128), (-9, -8)]
    assert main_taps(h, 1) == [(4, -4), (0, 1), (7, -8), (-1, 0)]
    spread = [h[0], (64, 0), h[1], (64, 0), h[2], (64, 0), h[3], (64, 0)]
    assert main_taps(spread, 2) == main_taps(h, 1)

    # t is e at identity, -e, -j e and j e at -1, j and -j, and (e_Y, e_X) with the polarizations swapped
    e = ((3, -2), (-7, 5))
    identity = [(4, 0), (0, 0), (0, 0), (4, 0)]
    assert tail_error(e, identity) == e
    assert tail_error(e, [(-4, 0), (0, 0), (0, 0), (-4, 0)]) == ((-3, 2), (7, -5))
    assert tail_error(e, [(0, 4), (0, 0), (0, 0), (0, 4)]) == ((-2, -3), (5, 7))
    assert tail_error(e, [(0, -4), (0, 0), (0, 0), (0, -4)]) == ((2, 3), (-5, -7))
    assert tail_error(e, [(0, 0), (4, 0), (4, 0), (0, 0)]) == ((-7, 5), (3, -2))

    # rounding half up after the 2-bit shift, saturation at 4 bits
    assert tail_error(((1, -1), (0, 0)), [(2, 0), (0, 0), (0, 0), (2, 0)]) == ((1, 0), (0, 0))
    assert tail_error(((7, -8), (7, -8)), [(7, 0), (0, 0), (7, 0), (0, 0)]) == ((7, -8), (0, 0))


def tail_residuals(phases, tail_through_taps):
    stream = gen_cases.tail_stream(random.Random(26), 2, phases, 16)
    stream.idle(14)
    _, delivered, _ = gen_cases.run_model(stream, tail_through_taps)
    readings = gen_cases.used_readings(delivered)
    assert len(readings) == 17
    return [gen_cases.residual(reading, gen_cases.TAIL_GAINS) for reading in readings]


def test_tail_control():
    # Six subcarriers at -1 and two at 1: correlating e alone pushes the gains away from the echo, and the
    # residual grows with a clear trend, while t converges on the same stream.
    frozen = tail_residuals(gen_cases.UNBALANCED_PHASES, False)
    half = len(frozen) // 2
    assert frozen[-1] >= frozen[0] * 5 // 4, frozen
    assert sum(frozen[half:]) / (len(frozen) - half) > sum(frozen[:half]) / half, frozen
    assert gen_cases.shrinking_failure(frozen) is not None, frozen
    through = tail_residuals(gen_cases.UNBALANCED_PHASES, True)
    assert gen_cases.shrinking_failure(through) is None, (gen_cases.shrinking_failure(through), through)

    # A balanced mix only wanders under e alone, since the pushes of the subcarriers cancel
    frozen = tail_residuals(gen_cases.MIXED_PHASES, False)
    assert gen_cases.shrinking_failure(frozen) is not None, frozen
    assert abs(frozen[-1] - frozen[0]) < frozen[0] // 8, frozen
    through = tail_residuals(gen_cases.MIXED_PHASES, True)
    assert gen_cases.shrinking_failure(through) is None, (gen_cases.shrinking_failure(through), through)


def main():
    tests = [
        test_helpers, test_taps_and_gains, test_radius_error, test_reset_values, test_identity_path,
        test_tail_error, test_tail_control,
    ]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
