"""Reference model checks, including the counterexamples found by the link protocol model."""

import sys
from collections import defaultdict
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import crayfish_ref as ref  # noqa: E402

STORE_A = ref.Store(0x1111, 0xAAAA << 256 | 0x5555)
STORE_B = ref.Store(0x2222, 0xBBBB << 256 | 0x6666)
RX_ERRORS = 0xFFFF_FFFF


def running_pair(near_slots=48, far_slots=32, **rules):
    near = ref.Side(near_slots, **rules)
    far = ref.Side(far_slots, **rules)
    near.quiet_over()
    far.quiet_over()
    link = ref.Link(near, far)
    assert link.settle()
    return near, far, link


# Counterexample 1: the far side resets after the handshake and counts our last bit-29 beat,
# whose echo equals its epoch again. It resumes without ever sending a bit-29-clear beat.
def far_reset_after_handshake(quiet_after_reset):
    near = ref.Side(48, quiet_after_reset=quiet_after_reset)
    far = ref.Side(32, quiet_after_reset=quiet_after_reset)
    near.quiet_over()
    far.quiet_over()
    far.receive_beat(near.build_beat())
    near.receive_beat(far.build_beat())
    stale = near.build_beat()
    assert near.running and stale.seen

    far.reset()
    far.receive_beat(stale)
    near.mesh_in(0, STORE_A)
    far.receive_beat(near.build_beat())
    far.quiet_over()
    near.receive_beat(far.build_beat())
    far.receive_beat(near.build_beat())
    return near, far


def test_counterexample_1_stale_echo_after_reset():
    near, far = far_reset_after_handshake(quiet_after_reset=False)
    assert far.error_status >> ref.ERROR_SEQUENCE & 1


def test_counterexample_1_fixed_by_quiet_window():
    near, far = far_reset_after_handshake(quiet_after_reset=True)
    link = ref.Link(near, far)
    assert link.settle()
    assert far.error_status & RX_ERRORS == 0
    assert near.error_status >> ref.ERROR_FAR_RESTART & 1
    assert near.restart_drops == 1


# Counterexample 2: the near side resets twice while the far side waits for its landing to
# drain. The far side keeps the bit-29 beat of the first restart and resumes on it.
def double_reset(restart_again):
    near, far, link = running_pair(restart_again=restart_again)
    far.restart_again = near.restart_again = restart_again
    near.mesh_in(0, STORE_A)
    for _ in range(4):
        far.receive_beat(near.build_beat())
    assert far.landing[0].committed

    near.reset()
    far.receive_beat(near.build_beat())
    answer = far.build_beat()
    near.quiet_over()
    near.receive_beat(answer)
    far.receive_beat(near.build_beat())

    near.reset()
    far.receive_beat(near.build_beat())
    assert far.publish(0) == STORE_A
    reply = far.build_beat()
    near.quiet_over()
    near.receive_beat(reply)
    far.mesh_in(0, STORE_B)
    near.receive_beat(far.build_beat())
    far.receive_beat(near.build_beat())
    near.receive_beat(far.build_beat())
    return near, far, link


def test_counterexample_2_double_reset():
    near, far, link = double_reset(restart_again=False)
    assert near.error_status >> ref.ERROR_SEQUENCE & 1


def test_counterexample_2_fixed_by_restarting_again():
    near, far, link = double_reset(restart_again=True)
    assert link.settle()
    assert near.error_status & RX_ERRORS == 0
    assert near.mesh_out[0] == [STORE_B]


# rule checks

def test_far_slots_set_the_ring():
    near, far, link = running_pair(near_slots=48, far_slots=32)
    slots = []
    for n in range(40):
        near.mesh_in(1, ref.Store(n, n))
    for _ in range(400):
        far.publish_all()
        beat = link.send(0)
        if 1 in beat.flits and beat.flits[1][0] == ref.HEADER:
            slots.append(beat.flits[1][1])
        link.send(1)
        link.deliver(0)
        link.deliver(1)
    assert slots == [n % 32 for n in range(40)]
    assert [store.header for store in far.mesh_out[1]] == list(range(40))


def test_missing_token_is_a_ring_error():
    near, far, link = running_pair()
    near.mesh_in(2, STORE_A)
    for _ in range(3):
        far.receive_beat(near.build_beat())
    far.receive_beat(ref.Beat())
    assert far.error_status >> (4 * 2 + ref.ERROR_TOKEN) & 1
    assert not far.running
    assert far.restart_drops == 1


def test_credit_beyond_far_slots():
    near, far, link = running_pair()
    far.receive_beat(ref.Beat(credits={5}))
    assert far.error_status >> (ref.ERROR_CREDIT + 5) & 1
    assert not far.running


def test_restart_keeps_committed_stores():
    near, far, link = running_pair()
    near.mesh_in(0, STORE_A)
    near.mesh_in(0, STORE_B)
    for _ in range(6):
        far.receive_beat(near.build_beat())
    assert far.landing[0].committed == {0: True}
    far.ring_error(ref.ERROR_SEQUENCE)
    assert far.restart_drops == 1
    assert link.settle()
    assert far.mesh_out[0] == [STORE_A]


def test_config_registers():
    side = ref.Side()
    assert side.config_request(1, ref.OP_WRITE, ref.ADDR_CHANNEL_ENABLE, 0x1FF)[3] == 0xFF
    assert side.config_request(2, ref.OP_WRITE, ref.ADDR_ID, 0)[3] == ref.ID_VALUE
    side.error_status = 0b1010
    assert side.config_request(3, ref.OP_WRITE, ref.ADDR_ERROR_STATUS, 0b0010)[3] == 0b1000
    assert side.config_request(4, ref.OP_READ, 0x0100, 0)[3] == 0
    assert side.config_request(5, ref.OP_READ, ref.ADDR_SCRATCH, 0) is None
    assert side.error_status >> ref.ERROR_CONFIG & 1


@pytest.mark.parametrize("sent,expected", [("S", "T"), ("F", "E")])
def test_reference_vector_stores_arrive_in_order(sent, expected):
    lines = (ROOT / "tests" / "cases" / "reference.vec").read_text().splitlines()
    assert lines[0] == "# generated by model/make_reference.py; do not edit"
    streams = defaultdict(lambda: defaultdict(list))
    for line in lines:
        fields = line.split()
        if fields and fields[0] in (sent, expected):
            streams[fields[0]][fields[1]].append(fields[2:])
    assert streams[sent] == streams[expected]
    assert sum(len(stores) for stores in streams[sent].values()) == 300


def test_reference_vector_is_fresh():
    import make_reference

    fresh = make_reference.Scenario(make_reference.SEED).run()
    assert (ROOT / "tests" / "cases" / "reference.vec").read_text() == fresh
