# ============================================================================
# reset_split_netlist.tcl : flat netlist of the register crossing
# ============================================================================

yosys -import

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_slang --top saltarello_trg --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top saltarello_trg

# ----------------------------------------------------------------------------
# Register crossing alone
# ----------------------------------------------------------------------------

# The top's own hookup of the three units is kept. Nets that ran to the
# removed units become ports, so the bench drives the register bus targets.
select -set kept saltarello_trg/c:u_reset saltarello_trg/c:u_reg_front saltarello_trg/c:u_reg_bridge
select -set cut saltarello_trg/c:* @kept %d
select -set boundary @kept %x @cut %x %i
delete @cut
hierarchy -top saltarello_trg
setundef -undriven -expose @boundary
expose @boundary

# ----------------------------------------------------------------------------
# Generic gates, flat
# ----------------------------------------------------------------------------

synth -top saltarello_trg -flatten -noabc
setundef -undriven -zero
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
opt_clean
stat
write_json $::env(OUT)
