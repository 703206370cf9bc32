# Supply hookup after placement

# Connect the supplies of cells that repair added, since the resizer leaves them floating
global_connect
