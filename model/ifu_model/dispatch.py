"""In-order dispatch from the window heads into the issue-queue slots."""

from dataclasses import dataclass, field

from .decode import CLASS_BR, CLASS_EMPTY, CLASS_FP, CLASS_INT

DISPATCH_WIDTH = 6
SLOTS = {CLASS_INT: 4, CLASS_FP: 4, CLASS_BR: 2}
QUEUE_DEPTH = {CLASS_INT: 16, CLASS_FP: 16, CLASS_BR: 8}
CREDIT_PORT_MAX = {CLASS_INT: 7, CLASS_FP: 7, CLASS_BR: 3}
QUEUE_CLASSES = (CLASS_INT, CLASS_FP, CLASS_BR)


@dataclass(frozen=True)
class Pick:
    op_class: int
    slot: int | None


def select(heads, credits):
    """Take window heads in order from the oldest column.

    heads holds the classes of the six heads from column h on, None where a
    window entry is missing; credits maps each queue class to its counter.
    The result lists the taken heads in order, each with its output slot
    (None for an empty op, which is popped without a slot).
    """
    used = {op_class: 0 for op_class in QUEUE_CLASSES}
    picks = []
    for head in list(heads)[:DISPATCH_WIDTH]:
        if head is None:
            break
        if head == CLASS_EMPTY:
            picks.append(Pick(CLASS_EMPTY, None))
            continue
        if used[head] == SLOTS[head] or used[head] == credits[head]:
            break
        picks.append(Pick(head, used[head]))
        used[head] += 1
    return picks


@dataclass
class Dispatcher:
    """Queue credit counters around the select rule.

    Returns arriving on credit_* in one cycle are registered at its edge and
    added to the counters at the next edge, so they count in the decision
    two cycles after they arrive.
    """

    credits: dict = field(default_factory=lambda: dict(QUEUE_DEPTH))
    returned: dict = field(default_factory=lambda: {c: 0 for c in QUEUE_CLASSES})
    oldest_column: int = 0

    def flush(self, offset):
        self.oldest_column = offset & 7

    def cycle(self, heads, returns=None):
        picks = select(heads, self.credits)
        for op_class in QUEUE_CLASSES:
            taken = sum(1 for pick in picks if pick.op_class == op_class)
            self.credits[op_class] += self.returned[op_class] - taken
            assert self.credits[op_class] >= 0
        self.returned = {c: (returns or {}).get(c, 0) for c in QUEUE_CLASSES}
        self.oldest_column = (self.oldest_column + len(picks)) & 7
        return picks


@dataclass
class QueueSink:
    """The core's issue queues, each draining a fixed number of entries a cycle.

    An op dispatched at an edge is in its queue from the next cycle on; the
    entries that leave in a cycle are that cycle's credit return.
    """

    drain: dict = field(default_factory=lambda: dict(SLOTS))
    occupancy: dict = field(default_factory=lambda: {c: 0 for c in QUEUE_CLASSES})

    def returns(self):
        leaving = {}
        for op_class in QUEUE_CLASSES:
            count = min(self.occupancy[op_class], self.drain[op_class], CREDIT_PORT_MAX[op_class])
            self.occupancy[op_class] -= count
            leaving[op_class] = count
        return leaving

    def accept(self, picks):
        for pick in picks:
            if pick.op_class != CLASS_EMPTY:
                self.occupancy[pick.op_class] += 1
