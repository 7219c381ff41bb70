# ECO SETTINGS
# The partition keeps the stage's defaults.
