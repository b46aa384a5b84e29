# expect: FAIL orientation u_accumulator/u_bank0_i/u_macro
# expect: FAIL pins u_accumulator/u_bank0_i/u_macro
# Bank 0 I strip turned by 180 degrees, its pins facing the north edge
/^ *- u_accumulator\\\/u_bank0_i\\\/u_macro RM_/ s/) N ;$/) S ;/
