run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
part-place-1,gpb_part,ad84ec4,placement,0,0,,,,19943,part-place-1.rst
tile-groute-0,gpb_tile,80b2e25,global route,-532,-37039,,38231,,263722,tile-groute-0.rst
ctrl-synth-1,gpb_ctrl,2140ebb,synthesis,,,,,,,ctrl-synth-1.rst
part-place-2,gpb_part,8f595c8,placement,0,0,-1.6,,,20585,part-place-2.rst
tile-groute-1,gpb_tile,66b7089,global route,0,0,,50,,268220,tile-groute-1.rst
tile-groute-q16,gpb_tile,2140ebb,global route,0,0,,11506,,268220,tile-groute-1.rst
part-route-0,gpb_part,8f595c8,global route (detailed route stopped),+36.6,0,+17.5,0,,20585,part-route-0.rst
part-route-1,gpb_part,3ab45c9,detailed route,+12.3,0,+12.2,0,0,20585,part-route-1.rst
part-route-2,gpb_part,0e23512,sign-off,+32.8,0,+13.4,0,0,20585,part-route-2.rst
tile-route-1,gpb_tile,f41d70a,detailed route and flat timing,+2.5,0,+3.7,,,268220,tile-route-1.rst
part-route-3,gpb_part,d9cf2f7,sign-off,+10.8,0,+9.5,0,0,20585,part-route-3.rst
tile-route-2,gpb_tile,ff02b0f,detailed route and flat timing,+2.2,0,+11.7,,,268220,tile-route-2.rst
tile-route-3,gpb_tile,96cd654,detailed route and flat timing,+27.8,0,+12.5,,,268220,tile-route-3.rst
tile-route-4,gpb_tile,0b6bf3a,detailed route (structure and equiv only),+28.5,0,+14.5,,,268220,tile-route-4.rst
tile-route-5,gpb_tile,d46a8eb,detailed route and whole sign-off,+1.2,0,+12.5,,0,268220,tile-route-5.rst
part-route-4,gpb_part,a75d64e,detailed route,+1.7,0,+6.0,0,0,20585,tile-route-6.rst
tile-route-6,gpb_tile,a75d64e,detailed route and flat timing,+2.0,0,+7.2,,0,268220,tile-route-6.rst
tile-cells-1,gpb_tile,a75d64e,detailed route and flat timing (cell classes),+6.3,0,+3.1,,0,268220,tile-cells-1.rst
tile-ir-1,gpb_tile,a75d64e,IR drop check (signoff --only ir),,,,,,268220,tile-ir-1.rst
tile-route-7,gpb_tile,92ce4d2,detailed route and flat timing,-5.9,-5.9,+1.8,,0,268220,tile-route-9.rst
part-route-5,gpb_part,0ff97ff,detailed route and sign-off (hold missed),,,-4.0,,0,20695,tile-route-9.rst
tile-route-8,gpb_tile,0ff97ff,detailed route and flat timing,+35.2,0,+0.3,,0,268220,tile-route-9.rst
part-route-6,gpb_part,122ca71,detailed route and whole sign-off,,,,,0,20695,tile-route-9.rst
tile-route-9,gpb_tile,122ca71,detailed route and flat timing,+28.1,0,+0.5,,0,268220,tile-route-9.rst
part-route-7,gpb_part,6b4eddf,detailed route and whole sign-off,+15.4,0,+11.0,,0,20695,tile-route-10.rst
tile-route-10,gpb_tile,6b4eddf,detailed route and flat timing,+23.1,0,+2.9,,0,268220,tile-route-10.rst
release-1.0,gpb_part,a7db809,make signoff from a clean checkout,+15.4,0,+11.0,,0,20695,release-1.0.rst
release-1.0,gpb_tile,a7db809,make signoff from a clean checkout,+52.9,0,+2.7,,0,268220,release-1.0.rst
power-1,gpb_tile,a7db809,power and added cells of release-1.0 (sign-off outputs read),,,+2.7,,,268220,power-1.rst
recovery-1,gpb_part,9953e22,partition to GDS with SRAM clock gates and sign-off,+17.8,0,+10.7,,0,20695,recovery-1.rst
recovery-1,gpb_tile,9953e22,tile to GDS on that partition and flat timing,+33.5,0,+0.2,,,268220,recovery-1.rst
recovery-1,gpb_part,b8e87d2,partition at a hold margin of 10 ps (slack electrical clocks sdc structure),+17.4,0,+9.8,,,20695,recovery-1.rst
recovery-1,gpb_tile,b8e87d2,tile on that partition and flat timing,-1.4,-1.4,+0.1,,,268220,recovery-1.rst
recovery-2,gpb_tile,fae7728,tile trials on the partition of b8e87d2 and flat timing (trial 4),+39.4,0,+7.0,,,268220,recovery-2.rst
recovery-2,gpb_part,e2c2700,second rehearsal: partition from the RTL and whole sign-off,+15.2,0,+8.7,,0,20695,recovery-2.rst
recovery-2,gpb_tile,e2c2700,second rehearsal: tile from the RTL and flat timing,+28.0,0,+7.1,,,268220,recovery-2.rst
release-1.1,gpb_part,6faedac,make signoff from a clean checkout,+15.2,0,+8.7,,0,20695,release-1.1.rst
release-1.1,gpb_tile,6faedac,make signoff from a clean checkout,+38.7,0,+6.7,,0,268220,release-1.1.rst
