# Slew limits and the SRAM address and mask pins

# The SRAMs ask for 0.04 ns of slew at their address and mask pins, which no kit cell meets through a
# wire, so an inv_16 stands beside each of these pins. OpenSTA takes a slew limit on the design, ports
# and clocks but not on single pins, so the design gets one limit here and sign-off holds those pins to
# it. The layout steps read SRAM views in which the pins ask for 0.08 ns, what the inv_16 gives at ss
# with 0.22 ns at its input and 20 fF of pin and wire.
set_max_transition 0.75 [current_design]
