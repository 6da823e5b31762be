/^ *- q_valid /,/\(PLACED\|FIXED\)/s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 200000 /
