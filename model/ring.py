# Register ring node

from edb_model import Config, LANES, PORTS, SLOTS

READ = 0
WRITE = 1
READ_RESPONSE = 2
WRITE_RESPONSE = 3

CALENDAR = 0x00
PACE = 0x40
MAP = 0x48
INJECT = 0x50
SWAP = 0x60
EMPTY = 0x61
ECC = 0x70


def pack(hop, op, address, data):
    return (hop & 0x3F) << 42 | (op & 3) << 40 | (address & 0xFF) << 32 | (data & 0xFFFFFFFF)


def unpack(frame):
    return frame >> 42 & 0x3F, frame >> 40 & 3, frame >> 32 & 0xFF, frame & 0xFFFFFFFF


class RingNode:
    """Ring clock domain of edb_top: node, shadow configuration and swap request."""

    def __init__(self):
        self.shadow = Config()
        self.clear()

    def clear(self):
        self.request = False
        self.output = None

    def step(self, frame=None, acknowledge=False, empty=0, ecc=None, reset=False):
        """Run one ring cycle and return the frame leaving in it, or None."""
        if reset:
            self.clear()
            return None
        leaving = self.output
        if acknowledge:
            self.request = False
        self.output = None
        if frame is not None:
            self.output = self.handle(frame, acknowledge, empty, ecc or [0] * LANES)
        return leaving

    def handle(self, frame, acknowledge, empty, ecc):
        hop, op, address, data = unpack(frame)
        if op in (READ_RESPONSE, WRITE_RESPONSE):
            return frame
        if hop > 0:
            return pack(hop - 1, op, address, data)

        pending = self.request or acknowledge
        if op == READ:
            value = self.read(address, acknowledge, empty, ecc)
            if value is None:
                return pack(1, READ_RESPONSE, address, 0)
            return pack(0, READ_RESPONSE, address, value)
        accepted = self.write(address, data, pending)
        return pack(0 if accepted else 1, WRITE_RESPONSE, address, data)

    def read(self, address, acknowledge, empty, ecc):
        shadow = self.shadow
        if CALENDAR <= address < CALENDAR + SLOTS:
            return shadow.calendar[address - CALENDAR]
        if PACE <= address < PACE + PORTS:
            return shadow.pace[address - PACE]
        if MAP <= address < MAP + PORTS:
            return shadow.lane_map[address - MAP]
        if address == INJECT:
            return shadow.inject
        if address == SWAP:
            return int(self.request) | int(bool(acknowledge)) << 1
        if address == EMPTY:
            return empty & 0xFF
        if ECC <= address < ECC + LANES:
            return ecc[address - ECC]
        return None

    def write(self, address, data, pending):
        shadow = self.shadow
        if address == SWAP:
            if not data & 1:
                return True
            if pending:
                return False
            self.request = True
            return True

        # shadow registers, refused while a swap is pending
        if CALENDAR <= address < CALENDAR + SLOTS:
            target = ("calendar", address - CALENDAR, 0xFF)
        elif PACE <= address < PACE + PORTS:
            target = ("pace", address - PACE, 0xFFFFFFF)
        elif MAP <= address < MAP + PORTS:
            target = ("lane_map", address - MAP, 0x3F)
        elif address == INJECT:
            target = None
        else:
            return False
        if pending:
            return False
        if target is None:
            shadow.inject = data & 0xFFFFFF
        else:
            name, index, mask = target
            getattr(shadow, name)[index] = data & mask
        return True
