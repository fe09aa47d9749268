# miter of the released lookup unit against a mutated copy, written as an AIG for the equivalence engine
yosys read_slang {*}$::env(MITER_RTL) $::env(MITER_MUTANT)
yosys proc

# the unit's own assertions check its surroundings and claim nothing here
yosys chformal -remove

yosys miter -equiv -flatten l1d_lookup l1d_lookup_mutant miter
yosys hierarchy -top miter

# the latch of each clock gate becomes the enable of its registers, so one clock remains
yosys formalff -declockgate
yosys opt
yosys async2sync
yosys dffunmap
yosys formalff -clk2ff
yosys techmap
yosys opt -fast

# both copies start from zeros
yosys setundef -zero -init
yosys aigmap
yosys tee -o $::env(MITER_STAT) stat
yosys write_aiger -zinit $::env(MITER_AIG)
