"""Transaction-level reference model of one Crayfish-SB die side and its link protocol."""

from collections import deque
from dataclasses import dataclass, field

CHANNELS = 8
ID_VALUE = 0x4352_4159_5342_0100
MASK64 = (1 << 64) - 1

# register map
ADDR_ID = 0x0000
ADDR_SCRATCH = 0x0001
ADDR_CHANNEL_ENABLE = 0x0002
ADDR_ERROR_STATUS = 0x0003
ADDR_RESTART_DROPS = 0x0004
ADDR_LINK_STATUS = 0x0005
ADDR_STORES_SENT = 0x0010
ADDR_STORES_LANDED = 0x0018

# config operations
OP_READ = 0
OP_WRITE = 1
OP_READ_RESPONSE = 2
OP_WRITE_RESPONSE = 3

# error status bits
ERROR_SEQUENCE = 0
ERROR_SLOT = 1
ERROR_SPACING = 2
ERROR_TOKEN = 3
ERROR_CREDIT = 32
ERROR_RESERVED = 40
ERROR_CONFIG = 41
ERROR_FAR_RESTART = 42
ERROR_FAR_SLOTS = 43

HEADER = "header"
DATA0 = "data0"
DATA1 = "data1"


@dataclass(frozen=True)
class Store:
    header: int
    data: int

    def flit(self, kind):
        if kind == DATA0:
            return self.data & ((1 << 256) - 1)
        return self.data >> 256


@dataclass
class Beat:
    """One link beat: store flits per channel, token and credit masks, or a restart beat."""

    restart: bool = False
    seen: bool = False
    epoch: int = 0
    echo: int = 0
    slots: int = 0
    flits: dict = field(default_factory=dict)
    config: list = field(default_factory=list)
    tokens: set = field(default_factory=set)
    credits: set = field(default_factory=set)
    reserved: int = 0

    def empty(self):
        return not (self.restart or self.flits or self.config or self.tokens or self.credits)


@dataclass
class Landing:
    slot: dict = field(default_factory=dict)
    committed: dict = field(default_factory=dict)
    write_pointer: int = 0
    publish_pointer: int = 0
    expect: str = HEADER
    current: int = None
    token_due: bool = False


@dataclass
class Sender:
    staged: deque = field(default_factory=deque)
    pushing: Store = None
    pushed: list = field(default_factory=list)
    credits: int = 0
    pointer: int = 0
    token_due: bool = False
    owed: int = 0


class Side:
    """One die side of the link: eight channels, the restart state and the config registers.

    Stores move at flit level so that rule checks and restarts can be replayed, but there is
    no clock. The caller decides when beats are built and delivered.
    """

    def __init__(self, slots=48, requester=False, quiet_after_reset=True, restart_again=True):
        self.slots = slots
        self.quiet_after_reset = quiet_after_reset
        self.restart_again = restart_again
        self.requester = requester
        self.requests = deque()
        self.config_responses = []
        self.requests_open = 0
        self.reset()

    # reset and restart

    def reset(self):
        self.sender = [Sender() for _ in range(CHANNELS)]
        self.landing = [Landing() for _ in range(CHANNELS)]
        self.mesh_out = [[] for _ in range(CHANNELS)]
        self.responses = deque()
        self.scratch = 0
        self.channel_enable = 0xFF
        self.error_status = 0
        self.restart_drops = 0
        self.restart_count = 0
        self.stores_sent = [0] * CHANNELS
        self.stores_landed = [0] * CHANNELS
        self.far_slots = 0
        self.epoch = 0
        self.running = False
        # received beats are ignored until the far side has answered our first restart beat
        self.quiet = self.quiet_after_reset
        self.enter_restart()

    def quiet_over(self):
        self.quiet = False

    def enter_restart(self):
        for channel in range(CHANNELS):
            sender = self.sender[channel]
            dropped = 1 if sender.pushing or sender.token_due else 0
            landing = self.landing[channel]
            dropped += sum(1 for k in landing.slot if not landing.committed.get(k))
            self.restart_drops += dropped
            sender.pushing = None
            sender.pushed = []
            sender.token_due = False
            sender.owed = 0
            for k in [k for k in landing.slot if not landing.committed.get(k)]:
                del landing.slot[k]
                landing.committed.pop(k, None)
            landing.expect = HEADER
            landing.current = None
            landing.token_due = False
        self.responses.clear()
        self.running = False
        self.epoch ^= 1
        self.restart_count += 1
        self.seen = False
        self.far_epoch = None
        self.heard_seen = False
        self.sent_seen = False

    def landing_empty(self):
        return all(not landing.slot for landing in self.landing)

    def resume(self):
        assert self.landing_empty()
        self.running = True
        for channel in range(CHANNELS):
            sender = self.sender[channel]
            sender.credits = self.far_slots
            sender.pointer = 0
            landing = self.landing[channel]
            landing.write_pointer = 0
            landing.publish_pointer = 0

    def try_resume(self):
        if not self.running and self.heard_seen and self.sent_seen:
            self.resume()

    def ring_error(self, bit):
        self.error_status |= 1 << bit
        if self.running:
            self.enter_restart()

    # mesh side

    def mesh_in(self, channel, store):
        self.sender[channel].staged.append(store)

    def publish(self, channel):
        """Publish the oldest committed store of a channel, if any, and free its slot."""
        landing = self.landing[channel]
        k = landing.publish_pointer
        if not landing.committed.get(k):
            return None
        store = landing.slot.pop(k)
        del landing.committed[k]
        landing.publish_pointer = (k + 1) % self.slots
        if self.running:
            self.sender[channel].owed += 1
        self.mesh_out[channel].append(store)
        return store

    def publish_all(self):
        for channel in range(CHANNELS):
            while self.publish(channel):
                pass

    # transmit

    def build_beat(self):
        """Build the next beat. Channels take free lanes in channel order, and the header
        spacing of rule 2 is left to the caller, since the model has no clock."""
        beat = Beat()
        if not self.running:
            beat.restart = True
            beat.slots = self.slots
            beat.epoch = self.epoch
            beat.seen = self.seen and self.landing_empty()
            if beat.seen:
                beat.echo = self.far_epoch
                self.sent_seen = True
            self.try_resume()
            return beat

        if self.responses:
            beat.config.append(self.responses.popleft())
        elif self.requests and self.requests_open < 4:
            beat.config.append(self.requests.popleft())
            self.requests_open += 1
        for channel in range(CHANNELS):
            sender = self.sender[channel]
            if sender.owed:
                beat.credits.add(channel)
                sender.owed -= 1
            if sender.token_due:
                beat.tokens.add(channel)
                sender.token_due = False
                sender.pushed = []
                self.stores_sent[channel] += 1
            if len(beat.flits) + len(beat.config) == 2:
                continue
            if sender.pushing is None:
                enabled = self.channel_enable >> channel & 1
                if sender.staged and sender.credits and enabled:
                    sender.pushing = sender.staged.popleft()
                    sender.pushed = [HEADER]
                    beat.flits[channel] = (HEADER, sender.pointer, sender.pushing.header)
                    sender.pointer = (sender.pointer + 1) % self.far_slots
                    sender.credits -= 1
            elif sender.pushed == [HEADER]:
                sender.pushed.append(DATA0)
                beat.flits[channel] = (DATA0, None, sender.pushing.flit(DATA0))
            else:
                sender.pushed.append(DATA1)
                beat.flits[channel] = (DATA1, None, sender.pushing.flit(DATA1))
                sender.pushing = None
                sender.token_due = True
        return beat

    # receive

    def receive_beat(self, beat):
        if self.quiet:
            return
        if beat.reserved:
            self.error_status |= 1 << ERROR_RESERVED
        if beat.restart:
            self.receive_restart(beat)
        elif self.running:
            self.receive_run(beat)

    def receive_restart(self, beat):
        if self.running:
            if beat.seen:
                return
            self.error_status |= 1 << ERROR_FAR_RESTART
            self.enter_restart()
        elif self.restart_again and not beat.seen and self.heard_seen:
            # the far side restarted again after its bit-29 beat
            self.enter_restart()
        if beat.seen and beat.echo != self.epoch:
            return
        if not 32 <= beat.slots <= 64:
            self.error_status |= 1 << ERROR_FAR_SLOTS
            return
        self.seen = True
        self.far_epoch = beat.epoch
        self.far_slots = beat.slots
        if beat.seen:
            self.heard_seen = True
        self.try_resume()

    def receive_run(self, beat):
        if self.requester:
            self.config_responses.extend(beat.config)
            self.requests_open -= len(beat.config)
        else:
            if len(beat.config) > 1:
                self.error_status |= 1 << ERROR_CONFIG
            if beat.config:
                self.config_request(*beat.config[0])

        for channel in sorted(beat.credits):
            sender = self.sender[channel]
            if sender.credits >= self.far_slots:
                self.ring_error(ERROR_CREDIT + channel)
                return
            sender.credits += 1

        for channel in range(CHANNELS):
            landing = self.landing[channel]
            error = self.receive_channel(landing, channel, beat)
            if error is not None:
                self.ring_error(4 * channel + error)
                return

    def receive_channel(self, landing, channel, beat):
        if landing.token_due:
            if channel not in beat.tokens:
                return ERROR_TOKEN
            landing.committed[landing.current] = True
            landing.token_due = False
            landing.current = None
            self.stores_landed[channel] += 1
        elif channel in beat.tokens:
            return ERROR_TOKEN

        if channel not in beat.flits:
            return None
        kind, slot, payload = beat.flits[channel]
        if kind != landing.expect:
            return ERROR_SEQUENCE
        if kind == HEADER:
            if slot != landing.write_pointer:
                return ERROR_SLOT
            assert slot not in landing.slot, "slot written while owned"
            landing.slot[slot] = [payload, None, None]
            landing.current = slot
            landing.write_pointer = (slot + 1) % self.slots
            landing.expect = DATA0
        elif kind == DATA0:
            landing.slot[landing.current][1] = payload
            landing.expect = DATA1
        else:
            header, data0, _ = landing.slot[landing.current]
            landing.slot[landing.current] = Store(header, payload << 256 | data0)
            landing.expect = HEADER
            landing.token_due = True
        return None

    # config registers

    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_SCRATCH:
            return self.scratch
        if address == ADDR_CHANNEL_ENABLE:
            return self.channel_enable
        if address == ADDR_ERROR_STATUS:
            return self.error_status
        if address == ADDR_RESTART_DROPS:
            return self.restart_drops & 0xFFFF_FFFF
        if address == ADDR_LINK_STATUS:
            count = self.restart_count & 0xFFFF
            return self.slots | self.far_slots << 8 | int(self.running) << 16 | count << 32
        if ADDR_STORES_SENT <= address < ADDR_STORES_SENT + CHANNELS:
            return self.stores_sent[address - ADDR_STORES_SENT] & 0xFFFF_FFFF
        if ADDR_STORES_LANDED <= address < ADDR_STORES_LANDED + CHANNELS:
            return self.stores_landed[address - ADDR_STORES_LANDED] & 0xFFFF_FFFF
        return 0

    def write_register(self, address, data):
        if address == ADDR_SCRATCH:
            self.scratch = data & MASK64
        elif address == ADDR_CHANNEL_ENABLE:
            self.channel_enable = data & 0xFF
        elif address == ADDR_ERROR_STATUS:
            self.error_status &= ~data & MASK64

    def config_request(self, tag, op, address, data):
        """Accept one config request and queue its response (tag, op, address, data)."""
        if op not in (OP_READ, OP_WRITE) or len(self.responses) == 4:
            self.error_status |= 1 << ERROR_CONFIG
            return None
        if op == OP_READ:
            response = (tag, OP_READ_RESPONSE, address, self.read_register(address))
        else:
            self.write_register(address, data)
            response = (tag, OP_WRITE_RESPONSE, address, self.read_register(address))
        self.responses.append(response)
        return response


class Link:
    """Two sides joined by in-order beat queues in each direction."""

    def __init__(self, near, far):
        self.side = [near, far]
        self.queue = [deque(), deque()]

    def send(self, s):
        beat = self.side[s].build_beat()
        if not beat.empty():
            self.queue[s].append(beat)
        return beat

    def deliver(self, s, count=None):
        """Deliver beats sent by side s to the other side."""
        queue = self.queue[s]
        n = len(queue) if count is None else count
        for _ in range(n):
            self.side[1 - s].receive_beat(queue.popleft())

    def settle(self, rounds=200):
        """Exchange beats until both sides run, no flit is in flight and nothing waits."""
        for _ in range(rounds):
            for s in (0, 1):
                self.side[s].publish_all()
                self.send(s)
            for s in (0, 1):
                self.deliver(s)
            if self.idle():
                return True
        return False

    def idle(self):
        for side in self.side:
            if not side.running or side.responses or side.requests:
                return False
            for sender in side.sender:
                if sender.staged or sender.pushing or sender.token_due or sender.owed:
                    return False
            for landing in side.landing:
                if landing.slot:
                    return False
        return not self.queue[0] and not self.queue[1]
