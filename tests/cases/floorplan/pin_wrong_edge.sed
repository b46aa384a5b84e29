# expect: FAIL pin edges
# drain_valid moved from the east edge to the west edge
/^ *- drain_valid + NET/,/;$/ s/\(FIXED\|PLACED\) ( [0-9]* \([0-9]*\) ) N ;/\1 ( 600 \2 ) N ;/
