# yosys-slang leaves the panel's generate index on the black-boxed instances as
# a parameter, which netlist readers reject
setparam -unset lane t:epd_panel
