# expect: FAIL keep-out u_accumulator/u_bank0_q/u_macro
# A tie cell moved under the pin edge of the bank 0 Q strip
/^ *- u_accumulator\\\/u_bank0_q\\\/u_macro_[0-9]* sg13g2_tie/ s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1000000 840000 )/
