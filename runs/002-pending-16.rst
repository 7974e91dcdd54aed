002 pending-16
==============

At PEND_DEPTH 16, synthesis gave 71,279 cells, and the placed design 70,888
cells at 53.7% utilization with 8.8% SLVT. Placement was timing driven, with
electrical repair but no timing repair, and setup at SS missed by 72.1 ps.

::

  worst slack max -72.1
  tns max -1154.4
  Design area 24666 um^2 54% utilization.
  place: 70888 cells, 8.8% SLVT

Of the 58 failing endpoints, 18 are commit registers (node7, result7,
victim_alloc7, alloc7, write7 and the pool controls), 3 are update-stage vector
bits and 37 are directory macro addresses. The worst path starts at the count
stage's ``lookup_node`` register, fans the node out to the 16 pending entries,
reads each entry's mask bit through a 256 to 1 AND-OR, gates it by line match
and kind, and then runs through the retry decision to the commit register. It
takes 24 cells after the register, and 430 ps of it is spent before the mask
read even starts: the SDFHx1 output, two buffers, the node decode and two more
buffers, because each decoded node bit has 256 loads spread over the pending
table in the east region. Condensed from the path report, with cell locations
in um:

::

  pipeline.lookup_node[1]$_DFF_P_/QN   72.4   (252, 58)
  _094410_/Y  NAND2x1 (decode)        262.1   (303, 63)
  place9299/Y BUFx6f                  430.6   (261, 22)
  place6307/Y BUFx6f                  752.8   (281, 72)
  _099334_/Y  OR4x1 (retry)           848.1   (177, 73)
  pipeline.node7[7]$_DFF_P_/D        1108.1   (249, 65)
                                      -72.1   slack (VIOLATED)

The path also crosses the floorplan twice: the mask result leaves the pending
table at x = 281 um for the retry logic at x = 177 um, where it meets the
pipeline's other retry terms, and returns to the commit register at x = 249 um.
The directory address paths (-17.8 ps at worst) start at the SDFHx1 request
register, whose output drives 19.5 fF at a 187 ps slew, and end at macros that
are clocked 50 ps early.

The netlist of this run was synthesized before the change that gates the mask
match by the entry's kind, so the committed RTL differs from it by one AND per
entry on this path.
