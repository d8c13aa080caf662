# Rename the first threshold register to a name that no register group claims
s/^threshold_q\(\\\{0,1\}\[0\\\{0,1\}\]\$\)/spare_q\1/
s/\([\t ]\)threshold_q\(\\\{0,1\}\[0\\\{0,1\}\]\$\)/\1spare_q\2/g
s/\\threshold_q\(\[0\]\$\)/\\spare_q\1/
