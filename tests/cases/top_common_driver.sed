# Keep the port driver in the common constraints copied beside the top's view constraints, as the views script once did
/^set_driving_cell /s/$/ ;# kept/
