# Rename every spare cell, in its component and in its nets
s/\bspare_\([0-9][0-9]*_[a-z][a-z0-9]*_[0-9][0-9]*\) /kept_\1 /g
