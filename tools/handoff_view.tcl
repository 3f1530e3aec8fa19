# timing views as OpenSTA times the flat netlist: with the default, the views'
# clock-to-output of the ahb_hrdata outputs came up to 275 ps early at ss
set_joint_inputs 0
