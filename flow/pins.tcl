# PIN SIDES
# West: sample stream with clk and rst_n, facing S1. East: result stream, facing S2.
# North: AHB-Lite, through the gaps of R4. South: test ports, through the gaps of R1.
# Release 2.0 takes release 1.3's place in the chip, so every signal pin stands exactly where
# release 1.3 has it, with its layer and shape. The pin placer then finds nothing to place.
source [file join [file dirname [info script]] pins_release_1_3.tcl]
