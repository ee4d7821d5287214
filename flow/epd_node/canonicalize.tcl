# yosys-slang leaves the panel's generate index on the black-boxed instances as
# a parameter, which netlist readers reject
setparam -unset lane t:epd_panel

# Arrays become flops here, one word a register. Left to synthesis as
# memories, the stage and flag arrays were widened into a few long words, and
# their flops were named by bit of those, not by the RTL's word and bit.
memory_collect
memory_map

# Every register stays a flop of its own. Yosys merges registers with the same
# next state even where their start states can differ, and the rtl check then
# finds no partner for the merged ones (gram_rd_parity into load_parity, three
# copies of phase into the fourth) and fails the registers that read them.
# Note that keep also holds the few registers that no logic reads.
setattr -set keep 1 {t:$dff}
