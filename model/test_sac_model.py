#!/usr/bin/env python3
"""Worked examples of the interface specification, run on the reference model."""

import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sac_model as m  # noqa: E402


class InitialCounterBlock(unittest.TestCase):
    def setUp(self):
        self.model = m.SacModel(seed=1)
        self.model.set_record(0x000345, m.Record.build(key=0x1234, sequence=0x0000_0001_FFFF_FFFE,
                                                        salt=0xCAFEF00D, policy=0x5, direction=1))

    def test_outbound_numbers_and_t1(self):
        first = m.split_context(self.model.lookup(m.lookup_word(0x000345, 0x1234, 1)))
        second = m.split_context(self.model.lookup(m.lookup_word(0x000345, 0x1235, 1)))
        self.assertEqual(first["sequence"], 0x0000_0001_FFFF_FFFF)
        self.assertEqual(second["sequence"], 0x0000_0002_0000_0000)
        t1 = m.initial_counter_block(second["salt"], second["sequence"], second["direction"])
        self.assertEqual(t1, 0xCAFEF00D_00000002_00000000_80000000)
        self.assertEqual(first["packet_tag"], 0x1234)
        self.assertEqual(first["policy"], 0x5)

    def test_receiver_forms_the_same_t1(self):
        receiver = m.SacModel(seed=1)
        receiver.set_record(0x000345, m.Record.build(key=0x1234, sequence=0x0000_0001_FFFF_FFF0,
                                                      salt=0xCAFEF00D, policy=0x5, direction=1))
        context = m.split_context(receiver.lookup(m.lookup_word(0x000345, 0x0000_0000, 0)))
        self.assertEqual(context["sequence"], 0x0000_0002_0000_0000)
        t1 = m.initial_counter_block(context["salt"], context["sequence"], context["direction"])
        self.assertEqual(t1, 0xCAFEF00D_00000002_00000000_80000000)


class InboundWindow(unittest.TestCase):
    def test_example_of_the_sequence_rules(self):
        self.assertEqual(m.extend_inbound(0x0000_0001_0000_0010, 0xFFFF_FFF0),
                         (0x0000_0000_FFFF_FFF0, 0x0000_0001_0000_0010))
        self.assertEqual(m.extend_inbound(0x0000_0001_0000_0010, 0x0000_0020),
                         (0x0000_0001_0000_0020, 0x0000_0001_0000_0020))

    def test_window_edges(self):
        stored = 0x0000_0005_8000_0000
        # d = 2^31 - 1 is ahead, d = 2^31 wraps to -2^31 and is behind
        self.assertEqual(m.extend_inbound(stored, 0xFFFF_FFFF), (0x0000_0005_FFFF_FFFF, 0x0000_0005_FFFF_FFFF))
        self.assertEqual(m.extend_inbound(stored, 0x0000_0000), (0x0000_0005_0000_0000, stored))
        self.assertEqual(m.extend_inbound(stored, 0x8000_0000), (stored, stored))
        self.assertEqual(m.extend_inbound(stored, 0x8000_0001), (stored + 1, stored + 1))
        self.assertEqual(m.extend_inbound(stored, 0x7FFF_FFFF), (stored - 1, stored))

    def test_low_word_always_received(self):
        for received in (0, 1, 0x7FFF_FFFF, 0x8000_0000, 0xFFFF_FFFF):
            extended, _ = m.extend_inbound(0x1234_5678_9ABC_DEF0, received)
            self.assertEqual(extended & m.MASK32, received)


class Statuses(unittest.TestCase):
    def test_malformed_and_fill_error_carry_zeros_and_keep_the_number(self):
        model = m.SacModel(seed=7, error_sas=[0x000100])
        sa_index = 0x000101
        stored = model.state(sa_index).stored
        malformed = m.split_context(model.lookup(m.lookup_word(sa_index, 0xABCD, 1, reserved=0x40)))
        self.assertEqual(malformed["status"], m.STATUS_MALFORMED)
        self.assertEqual((malformed["key"], malformed["sequence"], malformed["salt"], malformed["policy"],
                          malformed["direction"]), (0, 0, 0, 0, 0))
        self.assertEqual(malformed["packet_tag"], 0xABCD)
        self.assertEqual(model.state(sa_index).stored, stored)
        failed = m.split_context(model.lookup(m.lookup_word(0x000100, 7, 1)))
        self.assertEqual(failed["status"], m.STATUS_FILL_ERROR)
        self.assertEqual(failed["sequence"], 0)
        ok = m.split_context(model.lookup(m.lookup_word(sa_index, 8, 1)))
        self.assertEqual(ok["sequence"], (stored + 1) & m.MASK64)

    def test_key_errors(self):
        model = m.SacModel(seed=3)
        key = model.state(0x000200).record.key
        model.inject_key_error(0x000200, 17)
        corrected = m.split_context(model.lookup(m.lookup_word(0x000200, 1, 1)))
        self.assertEqual((corrected["status"], corrected["key"]), (m.STATUS_CORRECTED, key))
        model.inject_key_error(0x000200, 0, 127)
        failed = m.split_context(model.lookup(m.lookup_word(0x000200, 2, 1)))
        self.assertEqual(failed["status"], m.STATUS_UNCORRECTABLE)
        self.assertEqual(failed["key"], key ^ 1 ^ (1 << 127))
        self.assertEqual(failed["sequence"], corrected["sequence"] + 1)


class ErrorInjectionByRelease(unittest.TestCase):
    """ERR_INJECT writes of the interface specification, section Registers, at versions 1 and 2."""

    def fill_status(self, model, sa_index):
        model.fill(sa_index)
        return m.split_context(model.lookup(m.lookup_word(sa_index, 1, 1)))

    def test_id_by_version(self):
        self.assertEqual(m.SacModel(seed=1).id_value(), 0x5AC0_0001)
        self.assertEqual(m.SacModel(seed=1, version=2).id_value(), 0x5AC0_0002)

    def test_double_with_equal_bits_up_to_release_1_4(self):
        model = m.SacModel(seed=3)
        key = model.state(0x000300).record.key
        self.assertEqual(model.write_err_inject(0x0002_2525), "OKAY")
        self.assertEqual(model.read_err_inject(), 0x0002_2525)
        context = self.fill_status(model, 0x000300)
        self.assertEqual((context["status"], context["key"]), (m.STATUS_CORRECTED, key))
        self.assertEqual(model.read_err_inject(), 0x0000_2525)
        self.assertEqual(model.write_err_inject(0x0003_0000), "OKAY")
        self.assertEqual(self.fill_status(model, 0x000301)["status"], m.STATUS_CORRECTED)

    def test_double_with_equal_bits_refused_from_release_1_5(self):
        model = m.SacModel(seed=3, version=2)
        model.write_err_inject(0x0000_4A11)
        self.assertEqual(model.write_err_inject(0x0002_2525), "ERROR")
        self.assertEqual(model.write_err_inject(0x0003_0000), "ERROR")
        self.assertEqual(model.read_err_inject(), 0x0000_4A11)
        self.assertEqual(self.fill_status(model, 0x000300)["status"], m.STATUS_OK)

        # an armed double error survives the refused write, bit numbers and all
        key = model.state(0x000301).record.key
        model.write_err_inject(0x0002_5A03)
        self.assertEqual(model.write_err_inject(0x0002_7F7F), "ERROR")
        self.assertEqual(model.read_err_inject(), 0x0002_5A03)
        context = self.fill_status(model, 0x000301)
        self.assertEqual(context["status"], m.STATUS_UNCORRECTABLE)
        self.assertEqual(context["key"], key ^ (1 << 3) ^ (1 << 90))

    def test_bits_7_and_15_play_no_part(self):
        self.assertEqual(m.SacModel(seed=1).write_err_inject(0xFFFE_25A5), "OKAY")
        self.assertEqual(m.SacModel(seed=1, version=2).write_err_inject(0xFFFE_25A5), "ERROR")

    def test_writes_alike_in_every_release(self):
        for version in (1, 2):
            model = m.SacModel(seed=5, version=version)
            key = model.state(0x000400).record.key
            self.assertEqual(model.write_err_inject(0x0002_2625), "OKAY")
            context = self.fill_status(model, 0x000400)
            self.assertEqual(context["status"], m.STATUS_UNCORRECTABLE)
            self.assertEqual(context["key"], key ^ (1 << 37) ^ (1 << 38))
            self.assertEqual(model.write_err_inject(0x0001_2929), "OKAY")
            self.assertEqual(self.fill_status(model, 0x000401)["status"], m.STATUS_CORRECTED)

    def test_failed_fill_keeps_the_arm_bits(self):
        model = m.SacModel(seed=5, error_sas=[0x000500], version=2)
        model.write_err_inject(0x0001_0005)
        model.fill(0x000500)
        self.assertEqual(model.read_err_inject(), 0x0001_0005)
        self.assertEqual(self.fill_status(model, 0x000501)["status"], m.STATUS_CORRECTED)
        self.assertEqual(model.read_err_inject(), 0x0000_0005)
        self.assertEqual(self.fill_status(model, 0x000502)["status"], m.STATUS_OK)


class RecordLayout(unittest.TestCase):
    def test_fields_and_reserved_bits(self):
        value = (0x0F << 232) | (0xAB << 224) | (0xCAFEF00D << 192) | (0x1122334455667788 << 128) | 0x99
        record = m.Record(value | (0xFE << 236))
        self.assertEqual((record.key, record.sequence, record.salt, record.policy, record.direction),
                         (0x99, 0x1122334455667788, 0xCAFEF00D, 0xB, 1))

    def test_record_words_match_the_bench(self):
        # first words of SA 0 with seed 0 follow splitmix64 from state 0
        self.assertEqual(m.base_record(0, 0) & m.MASK64, 0xE220A8397B1DCDAF)


class CaseFiles(unittest.TestCase):
    def test_generated_case_replays(self):
        with tempfile.TemporaryDirectory() as folder:
            prefix = os.path.join(folder, "case")
            m.write_case(prefix, seed=5, count=200, command="test")
            with open(prefix + "_params.hex") as params:
                values = [int(line, 16) for line in params if not line.startswith("//")]
            with open(prefix + "_lookups.hex") as table:
                rows = [int(line, 16) for line in table if not line.startswith("//")]
        self.assertEqual(values[1], 200)
        self.assertEqual(len(rows), 200)
        model = m.SacModel(values[0], values[3:3 + values[2]])
        for row in rows:
            self.assertEqual(model.lookup(row & m.MASK64), row >> 64)


if __name__ == "__main__":
    unittest.main()
