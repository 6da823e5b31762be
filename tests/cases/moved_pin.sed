/^ *- q_valid /,/PLACED/s/PLACED ( [0-9]* /PLACED ( 200000 /
