"""Program-order op stream after a redirect, and dispatch of it at the op level."""

from collections import deque
from dataclasses import dataclass

from .decode import CLASS_EMPTY, decode, fault_op
from .dispatch import DISPATCH_WIDTH, Dispatcher, QueueSink

PADDR_BITS = 43


def instruction_at(memory, address):
    # the testbench L2 repeats the image over the whole address space
    return memory[(address >> 2) % len(memory)]


def op_stream(memory, redirect_address):
    """Yield (address, op) in program order from the redirect address.

    Fetch has no branch prediction, so the stream runs on sequentially until
    the next redirect. An address above the physical range gives one fault
    op and nothing after it.
    """
    if redirect_address >> PADDR_BITS:
        yield redirect_address, fault_op(redirect_address)
        return

    address = redirect_address & ((1 << PADDR_BITS) - 4)
    while True:
        yield address, decode(instruction_at(memory, address), address)
        address = (address + 4) & ((1 << PADDR_BITS) - 1)


@dataclass
class DispatchCycle:
    ops: list          # (address, op, slot) in program order, empty ops left out
    popped: int        # window heads taken, empty ops included
    credits: dict      # counters seen by the decision

    @property
    def count(self):
        return len(self.ops)


def run_dispatch(memory, redirect_address, cycles, sink=None, dispatcher=None):
    """Dispatch the stream with the window always refilled from fetch.

    This is the op-level bound: every cycle sees the next six ops of the
    stream as window heads, so only slot limits and queue credits stop it.
    """
    sink = sink or QueueSink()
    dispatcher = dispatcher or Dispatcher()
    dispatcher.flush(redirect_address >> 2)
    stream = op_stream(memory, redirect_address)
    window = deque()
    history = []

    for _ in range(cycles):
        while len(window) < DISPATCH_WIDTH:
            entry = next(stream, None)
            if entry is None:
                break
            window.append(entry)

        heads = [op.op_class for _, op in window]
        heads += [None] * (DISPATCH_WIDTH - len(heads))
        credits = dict(dispatcher.credits)
        returns = sink.returns()
        picks = dispatcher.cycle(heads, returns)
        sink.accept(picks)

        dispatched = []
        for pick in picks:
            address, op = window.popleft()
            if pick.op_class != CLASS_EMPTY:
                dispatched.append((address, op, pick.slot))
        history.append(DispatchCycle(dispatched, len(picks), credits))

    return history
