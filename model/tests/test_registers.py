# ============================================================================
# test_registers.py : APB register file, apply and resets
# ============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import framer, registers                   # noqa: E402
from fct_model.registers import RegisterFile               # noqa: E402

APPLY    = 0x004
STATUS   = 0x008
EVENTS   = 0x00C
SNAPSHOT = 0x010


def port(p, offset):
    return 0x100 + 0x40 * p + offset


def applied(p, offset):
    return 0x200 + 0x40 * p + offset


def status(p, offset):
    return 0x300 + 0x40 * p + offset


def write_calendar(regs, calendar):
    for r, value in enumerate(framer.calendar_to_registers(calendar)):
        assert not regs.write(0x400 + 4 * r, value).error


class Map(unittest.TestCase):

    def setUp(self):
        self.regs = RegisterFile()

    def test_reset_values(self):
        r = self.regs
        self.assertEqual(r.read(0x000).data, 0x46435401)
        self.assertEqual(r.read(STATUS).data, 0x3)
        for p in range(4):
            self.assertEqual([r.read(port(p, o)).data for o in (0, 4, 8, 12)], [0, 4096, 0x42, 0x3010])
            self.assertEqual([r.read(applied(p, o)).data for o in (0, 4, 8, 12)], [0, 4096, 0x42, 0x3010])
        self.assertEqual(r.read(0x600).data, 0x522)
        self.assertEqual(r.read(0x604).data, 0x522)
        self.assertEqual(r.read(0x430).data, 0)

    def test_field_masks(self):
        r = self.regs
        for addr, value in ((port(1, 0), 0x1), (port(1, 4), 0xFFFF), (port(1, 8), 0xFF), (port(1, 12), 0x3F3F),
                            (0x400, 0xBBBBBBBB), (0x430, 0xBBBB), (0x600, 0xFFF)):
            self.assertFalse(r.write(addr, 0xFFFFFFFF).error)
            self.assertEqual(r.read(addr).data, value)
        self.assertEqual(r.read(applied(1, 4)).data, 4096)

    def test_errors(self):
        r = self.regs
        for addr in (0x000, STATUS, applied(0, 0), applied(3, 12), status(2, 0), 0x500, 0x604):
            self.assertTrue(r.write(addr, 1).error, hex(addr))
        for addr in (0x014, port(0, 0x10), applied(0, 0x10), status(0, 0x18), 0x434, 0x534, 0x608, 0xFFC):
            self.assertTrue(r.read(addr).error, hex(addr))
            self.assertTrue(r.write(addr, 1).error, hex(addr))
        self.assertEqual(r.read(APPLY), registers.Access(0, False))
        self.assertEqual(r.read(SNAPSHOT), registers.Access(0, False))

    def test_low_address_bits_ignored(self):
        r = self.regs
        self.assertFalse(r.write(port(2, 4) + 3, 77).error)
        self.assertEqual(r.read(port(2, 4)).data, 77)
        self.assertEqual(r.read(port(2, 4) + 1).data, 77)
        self.assertEqual(r.read(0x002).data, 0x46435401)
        self.assertTrue(r.write(0x003, 1).error)


class Apply(unittest.TestCase):

    def setUp(self):
        self.regs = RegisterFile()

    def test_apply_one_group(self):
        r = self.regs
        r.write(port(1, 4), 20)
        r.write(port(2, 4), 30)
        r.write(APPLY, 1 << 1)
        self.assertEqual(r.read(STATUS).data & 4, 4)
        self.assertTrue(r.read(applied(1, 4)).error)
        self.assertEqual(r.applied[1][1], 4096)
        r.settle()
        self.assertEqual(r.read(STATUS).data & 4, 0)
        self.assertEqual(r.read(applied(1, 4)).data, 20)
        self.assertEqual(r.read(applied(2, 4)).data, 4096)
        self.assertEqual(r.applied_port(1)["marker_spacing"], 20)

    def test_apply_while_busy_is_dropped(self):
        r = self.regs
        r.write(port(0, 0), 1)
        r.write(APPLY, 1)
        r.write(port(3, 0), 1)
        r.write(APPLY, 1 << 3)
        r.settle()
        self.assertEqual(r.read(EVENTS).data, 2)
        self.assertEqual(r.read(applied(0, 0)).data, 1)
        self.assertEqual(r.read(applied(3, 0)).data, 0)
        r.write(EVENTS, 2)
        self.assertEqual(r.read(EVENTS).data, 0)

    def test_crossings_are_independent(self):
        r = self.regs
        r.write(port(0, 4), 100)
        r.write(0x600, 0x723)
        r.write(APPLY, 1)
        r.write(APPLY, 1 << 5)
        self.assertEqual(r.read(EVENTS).data, 0)
        self.assertTrue(r.read(0x604).error)
        r.write(APPLY, (1 << 5) | (1 << 2))
        self.assertEqual(r.read(EVENTS).data, 2)
        r.settle()
        self.assertEqual(r.read(0x604).data, 0x723)
        self.assertEqual(r.read(applied(0, 4)).data, 100)
        self.assertEqual(r.read(STATUS).data, 0x3)

    def test_refused_and_dropped_together(self):
        r = self.regs
        write_calendar(r, framer.contiguous_calendar(21))
        r.write(port(0, 0), 1)
        r.write(APPLY, 1)
        r.write(APPLY, 1 << 4)
        self.assertEqual(r.read(EVENTS).data, 3)
        r.settle()
        self.assertEqual(r.read(applied(0, 0)).data, 1)
        self.assertEqual(r.applied_calendar(), framer.calendar_from_registers([0] * 13))
        self.assertEqual(r.committed[4], [0] * 13)

    def test_calendar_refused(self):
        r = self.regs
        write_calendar(r, framer.interleaved_calendar(21))
        r.write(APPLY, 1 << 4)
        r.settle()
        self.assertEqual(r.applied_calendar(), framer.interleaved_calendar(21))

        write_calendar(r, framer.contiguous_calendar(21))
        r.write(port(0, 0), 1)
        r.write(APPLY, (1 << 4) | 1)
        self.assertEqual(r.read(STATUS).data & 4, 0)
        r.settle()
        self.assertEqual(r.read(EVENTS).data, 1)
        self.assertEqual(r.applied_calendar(), framer.interleaved_calendar(21))
        self.assertEqual(r.read(applied(0, 0)).data, 0)
        self.assertEqual(r.committed[4], framer.calendar_to_registers(framer.interleaved_calendar(21)))


class Resets(unittest.TestCase):

    def setUp(self):
        r = self.regs = RegisterFile()
        r.write(port(2, 0), 1)
        r.write(port(2, 4), 40)
        write_calendar(r, framer.interleaved_calendar(24))
        r.write(0x600, 0x623)
        r.write(APPLY, (1 << 2) | (1 << 4) | (1 << 5))
        r.settle()

    def test_apb_reset_alone(self):
        r = self.regs
        r.set_presetn(False)
        self.assertEqual(r.write(port(0, 0), 1), registers.Access(0, False, False))
        self.assertEqual(r.read(0x000), registers.Access(0, False, False))
        r.set_presetn(True)
        self.assertEqual(r.read(port(0, 0)).data, 0)

        self.assertEqual(r.read(port(2, 4)).data, 4096)
        self.assertEqual(r.read(0x400).data, 0)
        self.assertEqual(r.read(STATUS).data, 0x3)
        self.assertEqual(r.read(applied(2, 4)).data, 40)
        self.assertEqual(r.applied_calendar(), framer.interleaved_calendar(24))
        self.assertEqual(r.read(0x604).data, 0x623)

        # first access after the reset: apply one port, the rest keeps running
        r.write(port(0, 0), 1)
        r.write(APPLY, 1)
        r.settle()
        self.assertEqual(r.read(applied(0, 0)).data, 1)
        self.assertEqual(r.read(applied(2, 4)).data, 40)
        self.assertEqual(r.read(applied(2, 0)).data, 1)
        self.assertEqual(r.applied_calendar(), framer.interleaved_calendar(24))

    def test_core_reset_alone(self):
        r = self.regs
        r.set_core_rst_n(False)
        self.assertEqual(r.read(STATUS).data, 0xD)
        self.assertTrue(r.read(applied(2, 4)).error)
        self.assertTrue(r.read(status(2, 0)).error)
        self.assertTrue(r.read(0x604).error)
        self.assertEqual(r.divider, 0x522)
        self.assertEqual(r.read(port(2, 4)).data, 40)
        self.assertTrue(r.write(SNAPSHOT, 1).error)

        # first access after release, before the reload completes
        r.set_core_rst_n(True)
        self.assertTrue(r.read(applied(2, 4)).error)
        r.settle()
        self.assertEqual(r.read(applied(2, 4)).data, 40)
        self.assertEqual(r.applied_calendar(), framer.interleaved_calendar(24))
        self.assertEqual(r.read(0x604).data, 0x522)

        r.write(APPLY, 1 << 5)
        r.settle()
        self.assertEqual(r.read(0x604).data, 0x623)
        self.assertEqual(r.pll_divider(), {"fb_div": 0x23, "ref_div": 6})

    def test_apply_during_core_reset_is_dropped(self):
        r = self.regs
        r.set_core_rst_n(False)
        r.write(port(1, 12), 0x2810)
        r.write(APPLY, (1 << 1) | (1 << 5))
        self.assertEqual(r.read(EVENTS).data, 2)
        r.set_core_rst_n(True)
        r.write(APPLY, 1 << 1)
        self.assertEqual(r.read(EVENTS).data, 2)
        r.settle()
        self.assertEqual(r.read(STATUS).data, 0x3)
        self.assertEqual(r.read(applied(1, 12)).data, 0x3010)
        self.assertEqual(r.read(0x604).data, 0x522)
        r.write(APPLY, 1 << 1)
        r.settle()
        self.assertEqual(r.read(applied(1, 12)).data, 0x2810)

    def test_apb_reset_with_apply_in_flight(self):
        r = self.regs
        r.write(port(3, 4), 77)
        r.write(APPLY, 1 << 3)
        r.set_presetn(False)
        r.set_presetn(True)
        self.assertEqual(r.committed[3][1], 77)
        self.assertEqual(r.read(STATUS).data & 4, 4)
        r.settle()
        self.assertEqual(r.read(applied(3, 4)).data, 77)
        self.assertEqual(r.committed[3][1], 4096)
        self.assertEqual(r.committed[2][1], 4096)
        self.assertEqual(r.read(applied(2, 4)).data, 40)

    def test_apb_reset_during_core_reset(self):
        # the crossings reset with the core, so the committed copies clear
        # only once the core is out of reset and the reload loads reset values
        r = self.regs
        r.set_core_rst_n(False)
        self.assertEqual(r.read(STATUS).data & 0xC, 0xC)
        r.set_presetn(False)
        r.set_presetn(True)
        self.assertEqual(r.committed[2][1], 40)
        r.set_core_rst_n(True)
        r.settle()
        self.assertEqual(r.committed[2][1], 4096)
        self.assertEqual(r.read(applied(2, 4)).data, 4096)
        self.assertEqual(r.applied_calendar(), framer.calendar_from_registers([0] * 13))

    def test_lock_loss_keeps_divider(self):
        r = self.regs
        r.set_pll_lock(False)
        self.assertEqual(r.read(STATUS).data & 3, 0)
        self.assertEqual(r.read(0x604).data, 0x623)
        r.set_pll_lock(True)
        r.settle()
        self.assertEqual(r.read(STATUS).data & 3, 3)
        self.assertEqual(r.read(applied(2, 4)).data, 40)


class Snapshot(unittest.TestCase):

    def test_snapshot_and_event_clear(self):
        r = RegisterFile()
        r.port_status[3] = registers.PortStatus(lane_lock=0xF, aligned=True, client_ok=True, store_fill=33,
                                                events=0x14, cw_corrected=5, cw_uncorrectable=2,
                                                symbols_corrected=31, count=1234)
        self.assertEqual(r.read(status(3, 0)).data, 0)
        r.write(SNAPSHOT, 1)
        self.assertEqual(r.read(STATUS).data & 8, 8)
        r.settle()
        self.assertEqual([r.read(status(3, o)).data for o in range(0, 24, 4)],
                         [0x213F, 0x14, 5, 2, 31, 1234])
        self.assertFalse(r.write(status(3, 4), 0x10).error)
        self.assertTrue(r.write(SNAPSHOT, 1).error)
        self.assertTrue(r.read(status(3, 4)).error)
        r.settle()
        self.assertEqual(r.event_clears, [3])
        self.assertEqual(r.read(status(3, 4)).data, 0x14)
        r.write(SNAPSHOT, 1)
        r.settle()
        # write one to clear: bit 4 cleared, bit 2 kept
        self.assertEqual(r.read(status(3, 4)).data, 0x04)


if __name__ == "__main__":
    unittest.main()
