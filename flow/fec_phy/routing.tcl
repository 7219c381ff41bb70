# ROUTING-STAGE SETTINGS
# Read by global routing and the ECO only. The partition keeps the repair's defaults: it signed off
# with them (run R3), so none of the tile's settings of this kind is set here.
