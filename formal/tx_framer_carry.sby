# ============================================================================
# tx_framer_carry.sby  Carry storage proof of tx_framer in every port mode
# ============================================================================

# Each port mode is a task of its own. The queues of all eight ports in
# one model are too much for the solver.
[tasks]
x8          prove_task mode_x8
x4x4        prove_task mode_x4x4
x2x4        prove_task mode_x2x4
x1x8        prove_task mode_x1x8
x8_reach    cover_task mode_x8
x4x4_reach  cover_task mode_x4x4
x2x4_reach  cover_task mode_x2x4
x1x8_reach  cover_task mode_x1x8
wide_chunk

[options]
prove_task:
mode prove
timeout 600
depth 1
expect pass
--
cover_task:
mode cover
timeout 600
depth 14
expect pass
--
wide_chunk:
mode bmc
timeout 600
depth 8
expect fail
--

[engines]
smtbmc yices

[script]
mode_x8:    read_slang --top tx_framer --no-implicit-memories -D PORT_MODE=0 dll_pkg.sv tx_framer.sv tx_framer_carry_check.sv
mode_x4x4:  read_slang --top tx_framer --no-implicit-memories -D PORT_MODE=1 dll_pkg.sv tx_framer.sv tx_framer_carry_check.sv
mode_x2x4:  read_slang --top tx_framer --no-implicit-memories -D PORT_MODE=2 dll_pkg.sv tx_framer.sv tx_framer_carry_check.sv
mode_x1x8:  read_slang --top tx_framer --no-implicit-memories -D PORT_MODE=3 dll_pkg.sv tx_framer.sv tx_framer_carry_check.sv
wide_chunk: read_slang --top tx_framer --no-implicit-memories -D PORT_MODE=0 -D CHUNK_LIMIT=9 dll_pkg.sv tx_framer.sv tx_framer_carry_check.sv
prep -top tx_framer

# Only the fan-in of the properties is kept, bit by bit. The pool data and
# the carry words would otherwise stay in the model through their own
# feedback and slow the solver for nothing.
techmap
opt -fast
select -set cone t:$check %ci*
delete t:* @cone %d
opt_clean

[files]
../rtl/common/dll_pkg.sv
../rtl/top/tx_framer.sv
tx_framer_carry_check.sv
