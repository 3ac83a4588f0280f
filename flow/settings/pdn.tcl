# Power grid settings

set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# M7 straps join M6 to M8, since both run horizontally. A pair every 10.8 um takes about 12% of the M7 tracks.
# With a pair every 21.6 um the static drop reached 5.7% at the deskew memories, mostly along the 0.288 um M6
# straps (1.4 ohm/um) on their way to an M7 strap.
set m7_strap {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}

# Wider and denser M5 straps over the memories, which draw about 3 mA each through their M4 rails
set m5_macro_strap {width 0.312 spacing 0.096 pitch 2.7 offset 0.3}
# M8 and M9 carry no signals, so their straps are dense: with pairs every 21.6 and 20 um the drop was still
# 3.1% at the deskew memories, part of it along M8 to the nearest M9 strap
set m8_strap {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 10.0 offset 4.0}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
