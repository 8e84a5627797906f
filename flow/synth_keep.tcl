# Synthesis hook, run on the elaborated design before flattening
#
# Pin registers, one set per macro
# Flat synthesis merges registers whose inputs are equal. The four lanes of a
# bank share their write and read addresses, selects and masks, so lanes 1 to 3
# lost their pin registers and lane 0's registers drove all four macros of the
# bank, across the macro rows of the ring: their nets and the repeaters on them
# crossed the macros, where the routing layers are blocked (run R5). Every
# register of the SRAM wrappers is kept, so each macro has its own at its pins,
# as the floorplan places them. The front end names each wrapper instance's
# module after the wrapper and the instance.
foreach module {bpe_sram_512x32 bpe_sram_256x32} {
    yosys select -assert-min 1 "$module\$*/t:\$*dff*"
    yosys setattr -set keep 1 "$module\$*/t:\$*dff*"
}
