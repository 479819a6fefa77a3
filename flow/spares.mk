# A group at each point of the grid: a tie, eleven gates and a scan flop.
# The gates cover the inverters, buffers, simple and complex gates and the
# XOR that a metal-only fix of a counter or a compare needs.
export SPARE_PITCH = 22
export SPARE_REACH = 30
export SPARE_MACRO_KEEPOUT = 3
export SPARE_FLAVOUR = ASAP7_75t_L
export SPARE_GATES = INVx2 INVx2 BUFx2 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 AO22x1
export SPARE_FLOPS = SDFHx1
