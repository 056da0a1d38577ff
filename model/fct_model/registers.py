# ============================================================================
# registers.py : APB register file, committed and applied copies
# ============================================================================

from dataclasses import dataclass

from .constants import (RESET_FB_DIV, RESET_LOCK_BAD, RESET_LOCK_GOOD, RESET_MARKER_SPACING,
                        RESET_REF_DIV, RESET_STORE_HIGH, RESET_STORE_LOW)
from .framer import PORTS, calendar_faults, calendar_from_registers

# ============================================================================
# Map
# ============================================================================

ID_VALUE        = 0x46435401

ADDR_ID         = 0x000
ADDR_APPLY      = 0x004
ADDR_STATUS     = 0x008
ADDR_EVENTS     = 0x00C
ADDR_SNAPSHOT   = 0x010
ADDR_PORT       = 0x100
ADDR_PORT_APPLY = 0x200
ADDR_PORT_STAT  = 0x300
PORT_STRIDE     = 0x40
ADDR_CAL        = 0x400
ADDR_CAL_APPLY  = 0x500
ADDR_PLL_DIV    = 0x600
ADDR_PLL_APPLY  = 0x604

CAL_REGISTERS   = 13
GROUP_CALENDAR  = 4
GROUP_PLL       = 5
GROUPS          = 6

EVENT_CALENDAR_REFUSED = 0
EVENT_APPLY_DROPPED    = 1

# Port configuration registers: name, reset value, writable bits
PORT_FIELDS = (
    ("ctrl",   0,                                            0x0001),
    ("marker", RESET_MARKER_SPACING,                         0xFFFF),
    ("lock",   (RESET_LOCK_BAD << 4) | RESET_LOCK_GOOD,      0x00FF),
    ("store",  (RESET_STORE_HIGH << 8) | RESET_STORE_LOW,    0x3F3F),
)
PLL_RESET = (RESET_REF_DIV << 8) | RESET_FB_DIV
PLL_MASK  = 0x0FFF


def cal_mask(index):
    return 0xBBBBBBBB if index < CAL_REGISTERS - 1 else 0x0000BBBB


def reset_group(group):
    if group < PORTS:
        return [value for _, value, _ in PORT_FIELDS]
    if group == GROUP_CALENDAR:
        return [0] * CAL_REGISTERS
    return [PLL_RESET]


# ============================================================================
# Port status seen by a snapshot
# ============================================================================

@dataclass
class PortStatus:
    lane_lock: int = 0
    aligned: bool = False
    client_ok: bool = False
    store_fill: int = 0
    events: int = 0
    cw_corrected: int = 0
    cw_uncorrectable: int = 0
    symbols_corrected: int = 0
    count: int = 0

    def words(self):
        state = (self.lane_lock & 0xF) | (int(self.aligned) << 4) | (int(self.client_ok) << 5)
        state |= (self.store_fill & 0x7F) << 8
        return [state, self.events & 0x3F, self.cw_corrected & 0xFFFFFFFF,
                self.cw_uncorrectable & 0xFFFFFFFF, self.symbols_corrected & 0xFFFFFFFF,
                self.count & 0x3FFF]


# ============================================================================
# Register file
# ============================================================================

@dataclass
class Access:
    data: int = 0
    error: bool = False
    ready: bool = True


class RegisterFile:
    """The APB register file with the core and reference-domain copies.

    Three crossings carry requests out of the pclk domain: the core crossing
    (port and calendar groups, and the reload after a core reset), the PLL
    crossing (the divider group) and the status crossing (snapshot and event
    clear). Handshakes are not timed: a request stays in flight, and its
    crossing busy, until settle() is called with the receiving domain out of
    reset. The sending side of every crossing is reset by core_rst_n, never
    by presetn, so every crossing is busy while core_rst_n is asserted, and
    the core crossing also until the core has reloaded after a reset.
    """

    def __init__(self):
        self.presetn = True
        self.core_rst_n = True
        self.pll_lock = True
        self.port_status = [PortStatus() for _ in range(PORTS)]
        self.event_clears = []
        self.core_flight = {}
        self.pll_flight = None
        self.status_flight = None
        self.clear_mask = 0
        self.clear_core_copies = False
        self.clear_pll_copy = False
        self._reset_apb()
        self.committed = [reset_group(group) for group in range(GROUPS)]
        self._reset_core()
        self._reset_reference()
        self.settle()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def _reset_apb(self):
        self.file = [reset_group(group) for group in range(GROUPS)]
        self.events = 0

    def _reset_core(self):
        self.core_ready = False
        self.applied = [reset_group(group) for group in range(GROUP_PLL)]
        self.snapshot = [[0] * 6 for _ in range(PORTS)]

    def _reset_reference(self):
        self.divider = PLL_RESET

    @property
    def core_in_reset(self):
        return not (self.core_rst_n and self.pll_lock)

    def set_presetn(self, level):
        """APB reset alone: the register file returns to reset values, the
        committed copies too once their crossing is idle (a request in flight
        still delivers the values it carries), and the core keeps running on
        its applied copies."""
        self.presetn = level
        if not level:
            self._reset_apb()
            self.clear_core_copies = True
            self.clear_pll_copy = True
            self._clear_idle_copies()

    def set_core_rst_n(self, level):
        """Core reset alone: the core and the PLL divider register return to
        reset values and requests in flight are lost. After release the core
        reloads every port and calendar group from the committed copies; the
        PLL group is not reloaded."""
        self.core_rst_n = level
        if not level:
            self._reset_core()
            self._reset_reference()
            self.core_flight = {}
            self.pll_flight = None
            self.status_flight = None

    def set_pll_lock(self, level):
        """Lock loss resets the core domain only; the divider register stays."""
        self.pll_lock = level
        if not level:
            self._reset_core()

    # ------------------------------------------------------------------
    # Crossings
    # ------------------------------------------------------------------

    @property
    def core_busy(self):
        return not self.core_rst_n or not self.core_ready or bool(self.core_flight)

    @property
    def pll_busy(self):
        return not self.core_rst_n or self.pll_flight is not None

    @property
    def status_busy(self):
        return not self.core_rst_n or self.status_flight is not None

    def _clear_idle_copies(self):
        if self.clear_core_copies and not self.core_busy:
            for group in range(GROUP_PLL):
                self.committed[group] = reset_group(group)
            self.clear_core_copies = False
        if self.clear_pll_copy and not self.pll_busy:
            self.committed[GROUP_PLL] = reset_group(GROUP_PLL)
            self.clear_pll_copy = False

    def settle(self):
        """Complete every reload, apply, snapshot and event clear that can
        complete now."""
        if not self.core_in_reset and not self.core_ready:
            if self.clear_core_copies:
                for group in range(GROUP_PLL):
                    self.committed[group] = reset_group(group)
                self.clear_core_copies = False
            for group in range(GROUP_PLL):
                self.applied[group] = list(self.committed[group])
            self.core_ready = True
        if self.core_flight and self.core_ready:
            for group, values in self.core_flight.items():
                self.applied[group] = list(values)
            self.core_flight = {}
        if self.pll_flight is not None and self.core_rst_n:
            self.divider = self.pll_flight
            self.pll_flight = None
        if self.status_flight is not None and self.core_ready:
            if self.status_flight == "snapshot":
                self.snapshot = [status.words() for status in self.port_status]
            else:
                self.port_status[self.status_flight].events &= ~self.clear_mask
                self.event_clears.append(self.status_flight)
            self.status_flight = None
        self._clear_idle_copies()

    # ------------------------------------------------------------------
    # Decoded views
    # ------------------------------------------------------------------

    def applied_port(self, port):
        ctrl, marker, lock, store = self.applied[port]
        return {"enable": ctrl & 1, "marker_spacing": marker, "lock_good": lock & 0xF,
                "lock_bad": (lock >> 4) & 0xF, "store_low": store & 0x3F, "store_high": (store >> 8) & 0x3F}

    def applied_calendar(self):
        return calendar_from_registers(self.applied[GROUP_CALENDAR])

    def pll_divider(self):
        return {"fb_div": self.divider & 0xFF, "ref_div": (self.divider >> 8) & 0xF}

    # ------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------

    def _decode(self, addr):
        """(kind, group, index) of an address, or None when unmapped.
        paddr[1:0] is ignored."""
        addr &= 0xFFC
        fixed = {ADDR_ID: ("id", 0, 0), ADDR_APPLY: ("apply", 0, 0), ADDR_STATUS: ("status", 0, 0),
                 ADDR_EVENTS: ("events", 0, 0), ADDR_SNAPSHOT: ("snapshot", 0, 0),
                 ADDR_PLL_DIV: ("pll", GROUP_PLL, 0), ADDR_PLL_APPLY: ("pll_applied", GROUP_PLL, 0)}
        if addr in fixed:
            return fixed[addr]
        for base, kind, count in ((ADDR_PORT, "port", 4), (ADDR_PORT_APPLY, "port_applied", 4),
                                  (ADDR_PORT_STAT, "port_status", 6)):
            offset = addr - base
            if 0 <= offset < PORTS * PORT_STRIDE and (offset % PORT_STRIDE) // 4 < count:
                return (kind, offset // PORT_STRIDE, (offset % PORT_STRIDE) // 4)
        for base, kind in ((ADDR_CAL, "cal"), (ADDR_CAL_APPLY, "cal_applied")):
            if 0 <= addr - base < 4 * CAL_REGISTERS:
                return (kind, GROUP_CALENDAR, (addr - base) // 4)
        return None

    def read(self, addr):
        """While presetn is asserted pready is low, so a transfer cannot
        complete: it is returned with ready False and no effect, and the
        caller issues it again once the domain is out of reset."""
        if not self.presetn:
            return Access(ready=False)
        decoded = self._decode(addr)
        if decoded is None:
            return Access(0, True)
        kind, group, index = decoded
        if kind in ("port_applied", "port_status", "cal_applied") and not self.core_ready:
            return Access(0, True)

        # a copy in another domain is not read while its crossing may be loading it
        if kind in ("port_applied", "cal_applied") and self.core_busy:
            return Access(0, True)
        if kind == "port_status" and self.status_busy:
            return Access(0, True)
        if kind == "pll_applied" and self.pll_busy:
            return Access(0, True)

        if kind == "id":
            return Access(ID_VALUE)
        if kind in ("apply", "snapshot"):
            return Access(0)
        if kind == "status":
            value = (int(self.pll_lock) | (int(self.core_ready) << 1)
                     | (int(self.core_busy or self.pll_busy) << 2) | (int(self.status_busy) << 3))
            return Access(value)
        if kind == "events":
            return Access(self.events)
        if kind in ("port", "cal", "pll"):
            return Access(self.file[group][index])
        if kind in ("port_applied", "cal_applied"):
            return Access(self.applied[group][index])
        if kind == "port_status":
            return Access(self.snapshot[group][index])
        return Access(self.divider)

    def write(self, addr, data):
        if not self.presetn:
            return Access(ready=False)
        decoded = self._decode(addr)
        if decoded is None:
            return Access(0, True)
        kind, group, index = decoded
        if kind in ("id", "status", "pll_applied", "port_applied", "cal_applied"):
            return Access(0, True)
        if kind == "port_status" and index != 1:
            return Access(0, True)
        if kind in ("port_status", "snapshot") and (not self.core_ready or self.status_busy):
            return Access(0, True)

        if kind == "port":
            self.file[group][index] = data & PORT_FIELDS[index][2]
        elif kind == "cal":
            self.file[group][index] = data & cal_mask(index)
        elif kind == "pll":
            self.file[group][index] = data & PLL_MASK
        elif kind == "events":
            self.events &= ~data
        elif kind == "snapshot":
            if data & 1:
                self.status_flight = "snapshot"
        elif kind == "port_status":
            # write one to clear, bit by bit
            if data & 0x3F:
                self.status_flight = group
                self.clear_mask = data & 0x3F
        elif kind == "apply":
            self._apply(data & ((1 << GROUPS) - 1))
        return Access()

    def _apply(self, groups):
        """The whole write is refused or dropped, or every group in it
        applied. A write that is both refused and dropped sets both events."""
        if not groups:
            return
        core_groups = groups & ((1 << GROUP_PLL) - 1)
        dropped = (core_groups and self.core_busy) or (groups >> GROUP_PLL & 1 and self.pll_busy)
        calendar = calendar_from_registers(self.file[GROUP_CALENDAR])
        refused = groups >> GROUP_CALENDAR & 1 and calendar_faults(calendar)
        if dropped:
            self.events |= 1 << EVENT_APPLY_DROPPED
        if refused:
            self.events |= 1 << EVENT_CALENDAR_REFUSED
        if dropped or refused:
            return
        for group in range(GROUPS):
            if groups >> group & 1:
                self.committed[group] = list(self.file[group])
                if group == GROUP_PLL:
                    self.pll_flight = self.file[group][0]
                else:
                    self.core_flight[group] = list(self.file[group])
