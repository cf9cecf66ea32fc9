# Supplies after detailed placement

# Join the cells that placement repair added to the supplies
global_connect
