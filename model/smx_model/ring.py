# ============================================================================
# ring.py
# Ring node, registers and configuration handshake
# ============================================================================

from dataclasses import dataclass

OP_WRITE = 0
OP_READ = 1
OP_RESPONSE = 2
OP_PASS = 3

REG_ROWS0 = 0
REG_CTRL = 4
REG_STATUS = 5

ALL_ROWS = (1 << 64) - 1


def flit(op, hop, register, data):
    return ((op & 3) << 30) | ((hop & 0xFF) << 22) | ((register & 0x3F) << 16) | (data & 0xFFFF)


def flit_fields(word):
    return (word >> 30) & 3, (word >> 22) & 0xFF, (word >> 16) & 0x3F, word & 0xFFFF


@dataclass
class Tag:
    rows: int
    start: bool


# ----------------------------------------------------------------------------
# Ring side
# ----------------------------------------------------------------------------

class RingSide:
    """ring_clk registers: node stage, ROWS, commit queue and the request."""

    def __init__(self):
        self.reset_sync = [0, 0]
        self.reset_active = True
        self.ack_sync = [0, 0]
        self.need_sync = [0, 0]
        self.held_rows = 0
        self.held_start = False
        self._clear()

    def _clear(self):
        self.rows = [0xFFFF] * 4
        self.committed = ALL_ROWS
        self.queued = False
        self.start_queued = False
        self.req = False
        self.out_valid = False
        self.out_data = 0

    def status(self):
        return int(self.queued or self.req)

    def read(self, register):
        if register < 4:
            return self.rows[register]
        if register == REG_STATUS:
            return self.status()
        return 0

    def write(self, register, data):
        if register < 4:
            self.rows[register] = data
        elif register == REG_CTRL and data & 1:
            self.committed = sum(self.rows[k] << (16 * k) for k in range(4))
            self.queued = True
            self.start_queued |= bool(data & 2)

    def route(self, in_valid, in_data):
        """Node output for one input flit, and the register access it makes."""
        if not in_valid:
            return False, 0
        op, hop, register, data = flit_fields(in_data)
        if op in (OP_RESPONSE, OP_PASS):
            return True, in_data
        if hop != 0:
            return True, flit(op, hop - 1, register, data)
        if op == OP_WRITE:
            self.write(register, data)
            return False, 0
        return True, flit(OP_RESPONSE, 0, register, self.read(register))

    def edge(self, rst_n, in_valid, in_data, core_ack, core_need):
        """One ring_clk edge; returns (ring_out_valid, ring_out_data) after it."""
        active = not self.reset_active
        ack_sync = self.ack_sync[1]
        need_sync = self.need_sync[1]

        self.reset_active = not self.reset_sync[1]
        self.reset_sync = [int(rst_n), self.reset_sync[0]]
        self.ack_sync = [int(core_ack), self.ack_sync[0]]
        self.need_sync = [int(core_need), self.need_sync[0]]

        if not active:
            self._clear()
            return self.out_valid, self.out_data

        self.out_valid, self.out_data = self.route(in_valid, in_data)

        if self.req and ack_sync:
            self.req = False
        elif not self.req and not ack_sync and (self.queued or need_sync):
            self.held_rows = self.committed
            self.held_start = self.start_queued
            self.req = True
            self.queued = False
            self.start_queued = False
        return self.out_valid, self.out_data


# ----------------------------------------------------------------------------
# Core side
# ----------------------------------------------------------------------------

class CoreSide:
    """core_clk half of the handshake and the block tag."""

    def __init__(self):
        self.req_sync = [0, 0]
        self.reset()

    def reset(self):
        self.ack = False
        self.cfg_valid = False
        self.cfg_rows = 0
        self.start_pending = True

    @property
    def need(self):
        return not self.cfg_valid

    def edge(self, ring, first_write=False):
        """One core_clk edge; returns the block tag when a first write is made."""
        req_sync = self.req_sync[1]
        tag = None
        if first_write:
            tag = Tag(self.cfg_rows, self.start_pending)
            self.start_pending = False

        self.req_sync = [int(ring.req), self.req_sync[0]]
        if req_sync and not self.ack:
            self.cfg_rows = ring.held_rows
            self.start_pending |= ring.held_start
            self.cfg_valid = True
            self.ack = True
        elif not req_sync and self.ack:
            self.ack = False
        return tag


# ----------------------------------------------------------------------------
# Both clocks
# ----------------------------------------------------------------------------

class ConfigPath:
    """Ring and core sides with a fixed ratio of core edges per ring edge."""

    def __init__(self, core_per_ring=12):
        self.ring = RingSide()
        self.core = CoreSide()
        self.core_per_ring = core_per_ring
        self.outputs = []

    def ring_cycle(self, in_valid=False, in_data=0, rst_n=True):
        out = self.ring.edge(rst_n, in_valid, in_data, self.core.ack, self.core.need)
        self.outputs.append(out)
        for _ in range(self.core_per_ring):
            self.core.edge(self.ring)
        return out

    def idle(self, cycles):
        for _ in range(cycles):
            self.ring_cycle()

    def first_write(self):
        return self.core.edge(self.ring, first_write=True)
