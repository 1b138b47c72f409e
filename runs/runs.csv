run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
A first routed database,signoff timing,0.706,0.000,-1.316,0,0,2905580,03_first_route.rst
B clk_cfg chain on placement estimates,signoff timing,0.567,0.000,-0.353,0,0,2899041,03_first_route.rst
C clk_cfg chain on routes and extraction,signoff timing,0.778,0.000,0.087,0,0,2886774,03_first_route.rst
D one RTL without clock gates,signoff,0.426,0.000,0.083,0,520,2904944,04_signoff.rst
E clock gates and 2 um SRAM gap,signoff layout checks,0.874,0.000,0.037,0,0,2724644,04_signoff.rst
F whole sign-off on the gated layout,signoff,0.874,0.000,0.037,0,0,2724690,05_signoff_pass.rst
G clean checkout make signoff,signoff,0.874,0.000,0.037,0,0,2724690,05_signoff_pass.rst
H outline at 46% and the capture mode,signoff --release,0.890,0.000,0.079,0,0,2735137,06_outline_46.rst
I release 1.0 from a clean checkout,make signoff (release bars),0.890,0.000,0.079,0,0,2735137,07_release.rst
J extra-rule DRC on the release layout,signoff drc with the extra rules,,,,,0,2735137,06_outline_46.rst
K middle SRAMs 4 um apart,signoff drc and slack,0.810,0.000,-0.002,,0,,08_release_1_1.rst
L middle SRAMs 6 um apart,signoff drc and slack,0.795,0.000,0.077,,0,,08_release_1_1.rst
M whole sign-off of the 1.1 layout,signoff,0.795,0.000,0.077,0,0,2729387,08_release_1_1.rst
N release 1.1 from a clean checkout,make signoff (release bars),0.795,0.000,0.077,0,0,2729387,08_release_1_1.rst
O extra-rule DRC on the 1.1 layout,signoff drc with the extra rules,,,,,0,2729387,08_release_1_1.rst
P release 1.1 synthesis by unit and register group,synthesis,,,,,,2253394,09_area_baseline.rst
Q scan enable tree of its own stage,signoff timing,0.339,0.000,0.094,0,,2722736,10_scan_enable_tree.rst
R first release 2.0 layout,signoff timing,0.602,0.000,0.060,0,,2455850,11_release_2_0.rst
S release 2.0 layout before the scan enable tree,signoff,0.602,0.000,0.060,0,0,2455850,11_release_2_0.rst
T whole sign-off of the release 2.0 layout,signoff,0.391,0.000,0.077,0,0,2445980,11_release_2_0.rst
U release 2.0 from a clean checkout,make signoff (release bars),0.391,0.000,0.077,0,0,2445980,11_release_2_0.rst
V extra-rule DRC on the release 2.0 layout,signoff drc with the extra rules,,,,,0,2445980,11_release_2_0.rst
W first release 2.0.1 ECO layout,signoff,-0.232,-0.232,0.031,0,0,2469744,12_release_2_0_1.rst
X release 2.0.1 ECO layout with the gated flag,signoff,0.321,0.000,0.105,0,0,2467544,12_release_2_0_1.rst
Y release 2.0.1 from a clean checkout,make signoff (release bars; 2.0.1 then 2.0),0.321,0.000,0.105,0,0,2467544,12_release_2_0_1.rst
Z extra-rule DRC on the release 2.0.1 layout,signoff drc with the extra rules,,,,,0,2467544,12_release_2_0_1.rst
AA 2.0.1's function and flow at 6.25 ns,signoff timing (160 MHz),-0.065,-0.480,0.069,0,,2491639,13_grade_160.rst
AB clock gates at their earlier clock and SRAM lead bounds,signoff timing (160 MHz),0.040,0.000,0.081,0,,2485566,13_grade_160.rst
AC SRAM read data unbuffered,signoff timing (160 MHz),-0.068,-0.180,0.079,0,,2483494,13_grade_160.rst
AD control decoded once in the spine,signoff timing (160 MHz),0.184,0.000,0.077,0,,2464231,13_grade_160.rst
AE prefix adders and the tree's first level ahead of its register,signoff timing (160 MHz),0.104,0.000,0.084,0,,2498169,13_grade_160.rst
AF one pass copy and synthesis aimed at the multiplier's first stage,signoff timing (160 MHz),-0.013,-0.013,0.079,0,,2472425,13_grade_160.rst
AG routed repair aimed at 0.25 ns,signoff timing (160 MHz),-0.013,-0.013,0.079,0,,2472456,13_grade_160.rst
AH routed repair aimed at 0.4 ns,signoff (160 and 140 MHz),0.175,0.000,0.079,0,0,2472686,13_grade_160.rst
AI extra-rule DRC on the release 3.0 layout,signoff drc with the extra rules,,,,,0,2472686,13_grade_160.rst
AJ release 3.0 from a clean checkout,make signoff (release bars; 160 and 140 MHz),0.175,0.000,0.079,0,0,2472686,13_grade_160.rst
BA release 3.0's commit placed again with eight threads,placement (160 MHz; ideal clocks),-0.480,-0.798,,,,2392021,14_spares.rst
BB 50 spare groups inserted at detailed placement,placement (160 MHz; ideal clocks),-0.114,-0.579,,,,2413014,14_spares.rst
BC spare groups routed,signoff (160 and 140 MHz),0.360,0.000,0.081,0,0,2496251,14_spares.rst
BD extra-rule DRC on the release 3.1 layout,signoff drc with the extra rules,,,,,0,2496251,14_spares.rst
BE release 3.1 from a clean checkout,make signoff (release bars; 160 and 140 MHz in turn),0.360,0.000,0.081,0,0,2496251,14_spares.rst
CA release 3.1.1 metal-only ECO on the spares,signoff (ECO at 160 and 140 MHz),0.360,0.000,0.082,0,0,2496251,15_metal_eco.rst
DA release 3.2 STATUS mend laid out from synthesis,signoff (160 and 140 MHz),0.247,0.000,0.084,0,0,2499361,16_status_reset.rst
DB release 3.2 from a clean checkout,make signoff (release bars; 160 and 140 MHz in turn),0.247,0.000,0.084,0,0,2499361,16_status_reset.rst
