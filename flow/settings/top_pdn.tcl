set macro_halo 1.0
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.160
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.5
set m7_width 0.544
set m7_spacing 0.256
set m7_pitch 1.8                       ;# over the partitions
set m7_offset 1.038                     ;# band and channels
set m7_band_pitch 5.4                  ;# band, channels and partition edges
set m7_edge 8.0
set m7_spine_margin 13.0
set weak_net {north VSS south VDD}     ;# net of each row's bumps away from its partitions' middles
set m8_bias {north 3 south 4}          ;# one strong-net M8 strap in so many goes to the weak net
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
set m8_offset 1.0
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch 6.0
set bump_pitch 50.0
set bump_pad 16.0
set bump_edge 16.0
set m6_m7_cut_pitch {0.08 0.08}
set m8_m9_cut_pitch 0.114
