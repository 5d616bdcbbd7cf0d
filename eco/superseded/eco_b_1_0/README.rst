ECO B of release 1.0
====================

The ECO B patches, patch block and ECO script with which release 1.0 built
revision B (runs/026). That revision sets a saturation flag for a narrowing
whose truncated quotient is -32769 and whose rounding carry brings it to
-32768. The present revision B (eco/eco_b, flow/eco_b.tcl) decides the clamp
on the rounded quotient instead.

These files run at commit a2f1296, where they stand as eco/eco_b and
flow/eco_b.tcl (``make eco-b`` there). Nothing in this tree builds or tests
them, and CI does not read them.
