import math
import random
import unittest
from collections import Counter
from fractions import Fraction

import crc10
import dither
import rate_format
import rate_update
import reciprocal
import rm_cell
import wheel


# INDEPENDENT CHECKERS
def crc10_direct(data, bit_count):
    """Shift-register form over the first bit_count bits, as in the CRC-10/ATM catalogue entry."""
    register = 0
    for index in range(bit_count):
        bit = (data[index // 8] >> (7 - index % 8)) & 1
        feedback = ((register >> 9) & 1) ^ bit
        register = (register << 1) & crc10.MASK
        if feedback:
            register ^= crc10.POLYNOMIAL & crc10.MASK
    return register


def payload_crc_matches(data):
    """Transmitted field against the shift-register form over the 374 bits before it."""
    transmitted = (data[46] & 3) << 8 | data[47]
    return crc10_direct(data, 374) == transmitted


def spacing_matches(rate, expected):
    nonzero, exponent, mantissa = rate_format.fields(rate)
    if not nonzero:
        return expected == reciprocal.SPACING_CAP
    exact = Fraction(824_000_000) / (Fraction(512 + mantissa, 512) * 2 ** exponent)
    return expected == min(max(math.ceil(exact), 32), reciprocal.SPACING_CAP)


def round_trip_holds(rate, dither_word):
    return rate_format.from_value(rate_format.value(rate), dither_word) == rate


def average_increase(start, pcr, rif_code, steps, dither_words):
    """Mean ACR increase per BRM in cells/s, with CI = NI = 0 and ER at the format maximum."""
    acr = start
    for word in dither_words(steps):
        exact = rate_update.brm_value(acr, pcr, 0, rate_format.RATE_MAX, rif_code, 15, 0, 0)
        acr = rate_format.from_value(exact, word)
    return (rate_format.cells(acr) - rate_format.cells(start)) / steps


def lfsr_words(steps):
    lfsr = dither.Lfsr()
    return [lfsr.take() for _ in range(steps)]


def zero_words(steps):
    return [0] * steps


def early_grants(grants):
    return [grant for grant in grants if wheel.before(wheel.units(grant.wheel_time), grant.arrival & ~31)]


def rate_errors(grants, spacings, first_frame):
    """Granted rate over ACR, less one, for every circuit with three or more grants after first_frame."""
    first, last, count = {}, {}, Counter()
    for grant in grants:
        if grant.frame >= first_frame:
            first.setdefault(grant.circuit, grant.frame)
            last[grant.circuit] = grant.frame
            count[grant.circuit] += 1
    return {circuit: spacings[circuit] / 32 * (count[circuit] - 1) / (last[circuit] - first[circuit]) - 1
            for circuit in count if count[circuit] >= 3}


def short_intervals(grants, spacings):
    """Grants that follow the previous grant of their circuit by less than its spacing, less one tick."""
    previous, short = {}, []
    for grant in grants:
        if grant.circuit in previous and grant.frame - previous[grant.circuit] < spacings[grant.circuit] / 32 - 1:
            short.append(grant)
        previous[grant.circuit] = grant.frame
    return short


def mixed_rates(count, total):
    """Rates spread evenly on a log scale over a ratio of 100, scaled to the total."""
    weights = [100 ** (index / (count - 1)) for index in range(count)]
    random.Random(1).shuffle(weights)
    scale = total / sum(weights)
    return [rate_format.from_cells(weight * scale) for weight in weights]


def started_wheel(rates, nrm_code=4, **options):
    parameters = [rate_update.Parameters(pcr=rate, mcr=0, icr=rate, rif_code=3, rdf_code=11, nrm_code=nrm_code)
                  for rate in rates]
    model = wheel.Wheel(rate_update.RatePipeline(parameters, circuits=len(rates)), **options)
    for circuit in range(len(rates)):
        model.post_event(circuit, True)
    return model


# CRC-10
class Crc10Test(unittest.TestCase):
    def test_catalogue_value(self):
        # CRC-10/ATM check value for the ASCII string 123456789
        self.assertEqual(crc10_direct(b"123456789", 72), 0x199)

    def test_two_forms_agree(self):
        for circuit, acr in ((0, 0x5C00), (513, 0x4A31), (1023, 0x7FFF)):
            words = rm_cell.frm_message(circuit, acr, 0x5E00, 0x4200)
            data = rm_cell.from_words(words[1:])
            self.assertTrue(crc10.check(data))
            self.assertTrue(payload_crc_matches(data))

    def test_corrupted_payload_rejected(self):
        data = bytearray(rm_cell.pack(rm_cell.RmPayload(dir=1, er=0x5E00)))
        for bit in (0, 100, 373, 383):
            bad = bytearray(data)
            bad[bit // 8] ^= 0x80 >> (bit % 8)
            self.assertFalse(crc10.check(bad))
            self.assertFalse(payload_crc_matches(bad))


# RM PAYLOAD
class RmCellTest(unittest.TestCase):
    def test_frm_fields(self):
        words = rm_cell.frm_message(37, 0x5C00, 0x5E00, 0x4200)
        self.assertEqual(len(words), 25)
        self.assertEqual(words[0], 37)
        self.assertEqual(words[1], 0x0100)
        self.assertEqual(words[2:5], [0x5E00, 0x5C00, 0x4200])
        self.assertTrue(all(word == 0x6A6A for word in words[9:24]))

        payload, good = rm_cell.unpack(rm_cell.from_words(words[1:]))
        self.assertTrue(good)
        self.assertEqual((payload.dir, payload.er, payload.ccr, payload.mcr), (0, 0x5E00, 0x5C00, 0x4200))

    def test_brm_round_trip(self):
        words = rm_cell.brm_message(1000, ci=1, ni=0, bn=0, er=0x4C80)
        self.assertEqual(words[0] >> 14, rm_cell.KIND_BRM)
        self.assertEqual(words[0] & 0x3FF, 1000)
        self.assertEqual(words[1], 0x01A0)
        payload, good = rm_cell.unpack(rm_cell.from_words(words[1:]))
        self.assertTrue(good)
        self.assertEqual((payload.dir, payload.bn, payload.ci, payload.ni, payload.er), (1, 0, 1, 0, 0x4C80))

    def test_event_headers(self):
        self.assertEqual(rm_cell.event_message(5, True), [0x4005])
        self.assertEqual(rm_cell.event_message(5, False), [0x8005])


# RATE FORMAT
class RateFormatTest(unittest.TestCase):
    def test_round_trip_every_word(self):
        for rate in range(rate_format.NONZERO, rate_format.RATE_MAX + 1):
            self.assertTrue(round_trip_holds(rate, 0))
            self.assertTrue(round_trip_holds(rate, 0xFFFF))

    def test_round_trip_rejects_wrong_word(self):
        self.assertFalse(round_trip_holds(0x1C00, 0))

    def test_limits(self):
        self.assertEqual(rate_format.from_value(511, 0xFFFF), 0)
        self.assertEqual(rate_format.from_value(512, 0), 0x4000)
        self.assertEqual(rate_format.value(0x7FFF), 1023 << 31)
        self.assertEqual(rate_format.from_value(1 << 41, 0), rate_format.RATE_MAX)
        self.assertEqual(rate_format.from_value(1023 << 31, 0xFFFF), rate_format.RATE_MAX)

    def test_dither_carries_into_next_exponent(self):
        # 1023.5 << 10 rounds up to 1 << 20 when the dither word is high enough
        self.assertEqual(rate_format.from_value((2047 << 9), 0x8000), 0x4000 | 11 << 9)
        self.assertEqual(rate_format.from_value((2047 << 9), 0x7FFF), 0x4000 | 10 << 9 | 511)


# DITHER
class DitherTest(unittest.TestCase):
    def test_period(self):
        state = dither.SEED
        for count in range(1, 65536):
            state = dither.step(state)
            if state == dither.SEED:
                break
        self.assertEqual(count, 65535)

    def test_first_words(self):
        self.assertEqual(lfsr_words(4), [0xACE1, 0x59C3, 0xB387, 0x670F])

    def test_small_rif_climbs_on_average(self):
        acr = rate_format.pack(23, 0)
        pcr = rate_format.pack(24, 0)
        expected = rate_format.cells(pcr) / 4096
        self.assertLess(abs(average_increase(acr, pcr, 3, 1000, lfsr_words) / expected - 1), 0.1)

    def test_without_dither_no_climb(self):
        acr = rate_format.pack(23, 0)
        pcr = rate_format.pack(24, 0)
        expected = rate_format.cells(pcr) / 4096
        self.assertGreater(abs(average_increase(acr, pcr, 3, 1000, zero_words) / expected - 1), 0.1)


# RATE UPDATE
class RateUpdateTest(unittest.TestCase):
    def test_increase_decrease(self):
        acr, pcr = rate_format.pack(20, 0), rate_format.pack(22, 0)
        self.assertEqual(rate_update.brm_value(acr, pcr, 0, 0x7FFF, 15, 15, 0, 0), rate_format.value(pcr))
        self.assertEqual(rate_update.brm_value(acr, pcr, 0, 0x7FFF, 11, 11, 1, 0), rate_format.value(acr) * 15 // 16)
        self.assertEqual(rate_update.brm_value(acr, pcr, 0, 0x7FFF, 11, 11, 0, 1), rate_format.value(acr))

    def test_clamps(self):
        acr, pcr, mcr = rate_format.pack(20, 0), rate_format.pack(22, 0), rate_format.pack(12, 0)
        self.assertEqual(rate_update.brm_value(acr, pcr, mcr, 0, 11, 11, 0, 0), rate_format.value(mcr))
        self.assertEqual(rate_update.brm_value(acr, pcr, 0, 0, 11, 11, 0, 0), 0)
        self.assertEqual(rate_update.brm_value(acr, pcr, 0, rate_format.pack(18, 5), 11, 11, 0, 0),
                         rate_format.value(rate_format.pack(18, 5)))

    def test_init_never_raises(self):
        low, icr, pcr = rate_format.pack(10, 0), rate_format.pack(15, 0), rate_format.pack(20, 0)
        self.assertEqual(rate_update.init_value(low, icr, pcr, 0), rate_format.value(low))
        self.assertEqual(rate_update.init_value(rate_format.RATE_MAX, icr, pcr, 0), rate_format.value(icr))

    def test_repeated_ci_reaches_cap(self):
        parameters = [rate_update.Parameters(pcr=0x7FFF, mcr=0, icr=0x7FFF, rif_code=15, rdf_code=11, nrm_code=4)]
        pipeline = rate_update.RatePipeline(parameters, circuits=1)
        pipeline.init(0)
        for _ in range(1000):
            acr, spacing = pipeline.brm(0, 1, 0, 0x7FFF)
        self.assertEqual((acr, spacing), (0, reciprocal.SPACING_CAP))

    def test_crm_decrease(self):
        acr, pcr = rate_format.pack(20, 0), rate_format.pack(22, 0)
        self.assertEqual(rate_update.crm_value(acr, pcr, 0, 11), rate_format.value(acr) * 15 // 16)


# RECIPROCAL
class ReciprocalTest(unittest.TestCase):
    def test_known_spacings(self):
        self.assertEqual(reciprocal.spacing_of_value(1_000_000 * 512), 824)
        self.assertEqual(reciprocal.spacing(rate_format.pack(19, 465)), 824)
        self.assertEqual(reciprocal.spacing(rate_format.RATE_MAX), 32)
        self.assertEqual(reciprocal.spacing(0), reciprocal.SPACING_CAP)

    def test_cap_region(self):
        below = rate_format.pack(6, 276)    # 98.5 cells/s
        above = rate_format.pack(6, 277)    # 98.625 cells/s
        self.assertEqual(reciprocal.spacing(below), reciprocal.SPACING_CAP)
        self.assertEqual(reciprocal.spacing(above), 8_354_880)
        self.assertAlmostEqual(reciprocal.cells_per_second(reciprocal.SPACING_CAP), 98.6, places=1)

    def test_every_mantissa(self):
        for exponent in (0, 6, 14, 19, 24, 25, 31):
            for mantissa in range(512):
                rate = rate_format.pack(exponent, mantissa)
                self.assertTrue(spacing_matches(rate, reciprocal.spacing(rate)))

    def test_wrong_spacing_rejected(self):
        rate = rate_format.pack(19, 465)
        self.assertFalse(spacing_matches(rate, 825))
        self.assertFalse(spacing_matches(0, 0))


# WHEEL
class WheelTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.full = started_wheel(mixed_rates(1024, 22.6e6), crm_limit=255)
        cls.full.run(5_000)
        cls.full.lag_max = 0
        cls.full.run(95_000)

    def test_mixed_load_sums_to_line_rate(self):
        total = sum(rate_format.cells(rate) for rate in self.full.pipeline.acr)
        self.assertAlmostEqual(total / 22.6e6, 1, delta=0.002)

    def test_never_before_arrival(self):
        self.assertGreater(len(self.full.grants), 80_000)
        self.assertEqual(early_grants(self.full.grants), [])

    def test_early_grant_rejected(self):
        grant = self.full.grants[-1]
        tampered = grant._replace(arrival=(grant.arrival + 64) & wheel.TIME_MASK)
        self.assertEqual(early_grants([tampered]), [tampered])

    def test_every_circuit_gets_its_rate(self):
        errors = rate_errors(self.full.grants, self.full.pipeline.spacing, 5_000)
        self.assertEqual(len(errors), 1024)
        self.assertLess(max(errors.values()), 0.001)
        self.assertGreater(min(errors.values()), -0.03)
        self.assertLess(self.full.lag_max, 64)

    def test_lag_interrupt(self):
        self.assertFalse(self.full.lag_interrupt)
        probe = started_wheel(mixed_rates(1024, 22.6e6), crm_limit=255)
        probe.run(5_000)
        probe.lag_max = 0
        probe.lag_limit = 0
        probe.run(5_000)
        self.assertGreater(probe.lag_max, 0)
        self.assertTrue(probe.lag_interrupt)
        probe.lag_interrupt = False
        probe.lag_limit = probe.lag_max
        probe.lag_max = 0
        probe.run(1_000)
        self.assertEqual(probe.lag_interrupt, probe.lag_max > probe.lag_limit)

    def test_wrong_rate_rejected(self):
        wrong = [spacing * 21 // 20 for spacing in self.full.pipeline.spacing]
        self.assertGreater(max(rate_errors(self.full.grants, wrong, 5_000).values()), 0.04)

    def test_half_size_wheel(self):
        model = started_wheel(mixed_rates(1024, 22.6e6), wheel_slots=512, crm_limit=255)
        model.run(40_000)
        errors = rate_errors(model.grants, model.pipeline.spacing, 5_000)
        self.assertEqual(early_grants(model.grants), [])
        self.assertLess(max(errors.values()), 0.001)
        self.assertGreater(min(errors.values()), -0.05)

    def test_no_burst_after_credit_stall(self):
        stall = range(20_000, 45_750)
        model = started_wheel(mixed_rates(1024, 22.6e6), crm_limit=255, grant_ready=lambda frame: frame not in stall)
        model.run(70_000)
        self.assertEqual(early_grants(model.grants), [])
        self.assertEqual(short_intervals(model.grants, model.pipeline.spacing), [])
        self.assertLessEqual(model.lag_max, wheel.LEAD_LIMIT)

    def test_burst_rejected(self):
        grant = self.full.grants[-1]
        burst = [grant, grant._replace(frame=grant.frame + 1)]
        self.assertEqual(short_intervals(burst, self.full.pipeline.spacing), burst[1:])

    def test_long_stall(self):
        stall = range(1_000, 1_000 + 310_000)
        model = started_wheel([rate_format.from_cells(1e6)] * 4, grant_ready=lambda frame: frame not in stall)
        model.run(320_000)
        self.assertEqual(short_intervals(model.grants, model.pipeline.spacing), [])
        self.assertEqual(early_grants(model.grants), [])

    def test_far_list_burst(self):
        # 1,024 circuits due over one half revolution, more than the mover can bring in before the pointer
        rate = rate_format.from_cells(1000)
        parameters = [rate_update.Parameters(pcr=rate, mcr=0, icr=rate, rif_code=3, rdf_code=11, nrm_code=4)] * 1024
        model = wheel.Wheel(rate_update.RatePipeline(parameters), crm_limit=255)
        for circuit in range(1024):
            model.pipeline.init(circuit)
            model.active[circuit] = model.on_wheel[circuit] = True
            model.arrival[circuit] = wheel.units(1536 + circuit // 2)
            model.place(circuit)
        model.run(4_000)

        delays = {}
        for grant in model.grants:
            delays.setdefault(grant.circuit, grant.frame - (grant.arrival >> 5))
        self.assertEqual(len(delays), 1024)
        self.assertLess(max(delays.values()), wheel.REVOLUTION)
        self.assertEqual(early_grants(model.grants), [])

    def test_frm_every_nrm(self):
        model = started_wheel([rate_format.RATE_MAX], nrm_code=4)
        model.run(3_000)
        marks = [index for index, grant in enumerate(model.grants) if grant.frm]
        self.assertEqual(marks[:4], [0, 32, 64, 96])
        self.assertEqual(model.frm_deferred, 0)

    def test_frm_deferred_at_small_nrm(self):
        # Fewer than 255 FRMs are sent, so no CRM decrease slows the circuit.
        model = started_wheel([rate_format.RATE_MAX], nrm_code=0, crm_limit=255)
        model.run(3_000)
        self.assertGreater(len(model.grants), 2_990)
        self.assertAlmostEqual(model.frm_count[0] / (3_000 / 12.875), 1, delta=0.03)
        self.assertGreater(model.frm_deferred, 0)

    def test_first_cell_after_init(self):
        icr = rate_format.from_cells(1e6)
        model = started_wheel([icr])
        model.run(200)
        first, second = model.grants[:2]
        self.assertTrue(first.frm)
        self.assertEqual(model.pipeline.spacing[0], reciprocal.spacing(icr))
        self.assertGreaterEqual(second.frame - first.frame, reciprocal.spacing(icr) // 32)

    def test_idle_and_active(self):
        model = started_wheel([rate_format.from_cells(1e6)])
        model.run(100)
        lfsr = model.pipeline.lfsr.state
        model.post_event(0, False)
        model.post_event(0, True)
        model.run(100)
        self.assertEqual(model.pipeline.lfsr.state, lfsr)

        model.post_event(0, False)
        model.run(100)
        self.assertFalse(model.on_wheel[0])
        count = model.grant_count[0]
        model.run(100)
        self.assertEqual(model.grant_count[0], count)

    def test_crm_decrease_and_clear(self):
        icr = rate_format.from_cells(1e6)
        model = started_wheel([icr], nrm_code=0, crm_limit=4)
        model.run(300)
        self.assertLess(rate_format.value(model.pipeline.acr[0]), rate_format.value(icr))
        self.assertEqual(model.unacknowledged[0], min(model.frm_count[0], wheel.COUNT_MAX))

        model.post_brm(0, ni=1, bn=0)
        model.run(2)
        self.assertLessEqual(model.unacknowledged[0], 1)


if __name__ == "__main__":
    unittest.main()
