"""Alarms and counters of the supervision logic in the control block."""

ALARM = 0x0020
ALARM_MASK = 0x0021
CONDITION = 0x0022
BEAM_HOLD = 0x0023
COUNTERS = 0x0030

EVENTS = ("main_lock", "eth_lock", "clk_dp", "clk_out", "clk_la", "clk_lb", "clk_eth", "clk_rx",
          "link_a", "link_b", "reanchor", "late_command", "bus_timeout")
COUNTER_LIMIT = 0xFFFF
ALL_ALARMS = (1 << len(EVENTS)) - 1

# what each fault raises. A lock loss of the main PLL holds the clk_out
# divider in reset, so clk_out stops too when the loss outlasts the 63-cycle
# presence window, and its clk_dp reset makes both links relock
FAULT_EVENTS = {
    "main_unlock": ("main_lock", "clk_out", "link_a", "link_b"),
    "reset_dp": ("link_a", "link_b"),
    "eth_unlock": ("eth_lock",),
    "outage_a": ("clk_la", "link_a"),
    "outage_b": ("clk_lb", "link_b"),
    "reset_la": ("link_a",),
    "reset_lb": ("link_b",),
    "unsent_a": ("link_a",),
    "unsent_b": ("link_b",),
}


class Supervision:
    """State after the board reset, changed by events and register accesses in order.

    Conditions are taken as settled at every read: every PLL locked, every
    clock present and both links up.
    """

    def __init__(self):
        self.alarm = 0
        self.mask = 0
        self.counters = [0] * len(EVENTS)

    def event(self, name):
        bit = EVENTS.index(name)
        if not self.mask >> bit & 1:
            self.alarm |= 1 << bit
        self.counters[bit] = min(self.counters[bit] + 1, COUNTER_LIMIT)

    def fault(self, name):
        for event in FAULT_EVENTS[name]:
            self.event(event)

    @staticmethod
    def index(name):
        return EVENTS.index(name)

    @staticmethod
    def owns(address):
        return ALARM <= address <= 0x00FF

    def write(self, address, data):
        if address == ALARM:
            self.alarm &= ~data & ALL_ALARMS
        elif address == ALARM_MASK:
            self.mask = data & ALL_ALARMS
        elif COUNTERS <= address < COUNTERS + len(EVENTS):
            self.counters[address - COUNTERS] = 0

    def read(self, address, hold=()):
        if address == ALARM:
            return self.alarm
        if address == ALARM_MASK:
            return self.mask
        if address == CONDITION:
            return 0
        if address == BEAM_HOLD:
            return sum(int(bool(held)) << number for number, held in enumerate(hold))
        if COUNTERS <= address < COUNTERS + len(EVENTS):
            return self.counters[address - COUNTERS]
        raise ValueError(f"no supervision register at {address:#06x}")
