"""PARITY_LOG of release 1.1 and its hand-over from the core clock, edge by edge."""

from dataclasses import dataclass

LOG_VALID = 1 << 0
LOG_OVERFLOW = 1 << 15


def log_entry(line_set, way, slot, tag):
    """Bits 14:0 of PARITY_LOG for one error, valid set; the slot reads 0 for a tag error."""
    return (line_set << 7) | (way << 5) | ((0 if tag else slot) << 2) | (int(tag) << 1) | LOG_VALID


def hand_over_edge(count_edge, axi_edges):
    """The axi_clk edge at which an error reaches the log: the first one after the clk edge
    that ends the cycle in which it was counted."""
    return min(edge for edge in axi_edges if edge > count_edge)


@dataclass
class ParityLog:
    """The log at the rising edges of axi_clk. first_error False gives releases 1.0 and 1.0.1."""

    value: int = 0
    first_error: bool = True

    def edge(self, errors=(), clear=False, axi_reset=False):
        """One edge: the AXI reset, then a clearing write, then the errors handed over at the
        edge in the order in which they were counted. Returns what a read whose address is
        taken at this edge returns, the value before the edge."""
        before = self.value
        if axi_reset:
            self.value = 0
            return before
        if clear and self.first_error:
            self.value = 0
        for entry in errors:
            if not self.first_error:
                self.value = entry
            elif self.value & LOG_VALID:
                self.value |= LOG_OVERFLOW
            else:
                self.value = entry
        return before
