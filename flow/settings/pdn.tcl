set power_net VDD
set ground_net VSS
set macro_pin_layer M4

# rails and the lower straps follow the platform's pitches
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# M6 and M8 both run east to west, and M7 straps join them. M8 and M9 carry
# the supply pins. Sign-off reads M7 to M9 at 0.4 ohm a square, so with M7
# straps 21.6 um apart each SRAM (16.7 um wide, 3.6 mA) drew its current
# through one M7 strap, and the macro row dropped 4.2% (r16). M7 carries
# under 1% of the signal wiring at global route (r14), so its straps stand
# every 5.4 um, and M8 and M9 every 10.8 um.
set m7_strap {width 0.544 spacing 0.384 pitch 5.4 offset 4.0}
set m8_strap {width 1.6 spacing 0.4 pitch 10.8 offset 5.0}
set m9_strap {width 1.6 spacing 0.4 pitch 10.8 offset 5.0}

# via arrays spaced for the deck's V6 and V8 rules, which are wider than the LEF's
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# extraction rules' sheet resistance, absent from the platform
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
