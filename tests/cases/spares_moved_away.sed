# Move every spare cell to the die's origin, far from most registers
/^ *- \(\S*[./]\)\?spare_[0-9]/s/ ( -\?[0-9][0-9]* -\?[0-9][0-9]* ) / ( 0 0 ) /
