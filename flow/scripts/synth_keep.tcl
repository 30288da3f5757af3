# ======================================================================
# synth_keep.tcl : keep cloned registers through flat synthesis
# ======================================================================

# Registers that drive a wire marked keep are fanout clones. wreduce and
# opt_merge fold equal bits into one flop even so, so each such register
# is mapped to single-bit flops here and every one is marked keep.
yosys proc
select -set kept_registers w:* a:keep %i %ci1:+\$dff,\$adff\[Q\] t:\$dff t:\$adff %u %i
techmap @kept_registers
setattr -set keep 1 w:* a:keep %i %ci1:+\$_DFF_P_,\$_DFF_PN0_,\$_DFF_PP0_\[Q\] t:\$_DFF_P* %i
select -clear
