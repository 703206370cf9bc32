# Packer set-up for global routing

# Open M7 over the banks to the global router
source [file join [file dirname [info script]] packer_route_view.tcl]
packer_route_view::enter
