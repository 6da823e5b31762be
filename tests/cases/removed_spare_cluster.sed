# Spare cluster 2 (west end, north grid row) taken out of the placement: its
# cells, and their pins on the nets that remain. The check must then count
# one cluster short and find registers of the north-west corner beyond the
# reach of every other cluster.
/^    - spare_c02_[a-z0-9]*_[0-9]* /d
s/ ( spare_c02_[a-z0-9_]* [A-Z0-9]* )//g
