"""Latches of latch arrays."""
import re

# A latch belongs to a latch array when it is an array bit cell named after <array>.g_word[w].latches[b] and its
# gate comes, through buffers at most, from that word's own clock gate <array>.g_word[w].u_gate.u_cell. Any other
# latch is a stray one.
LATCH_CELL = "sg13g2_dlhrq_1"
GATE_CELL = "sg13g2_slgcp_1"
BIT_NAME = re.compile(r"^(.+\.g_word\[\d+\])\.latches\[\d+\](\$\S*)?$")


def plain_name(name):
    """An instance name without the escapes of Verilog or DEF."""
    return name.lstrip("\\").replace("\\", "")


def word_gate(name, cell):
    """The clock gate that must open this latch, or None for a cell or name that no array bit has."""
    match = BIT_NAME.match(plain_name(name))
    if cell != LATCH_CELL or not match:
        return None
    return f"{match.group(1)}.u_gate.u_cell"
