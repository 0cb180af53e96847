# laypnr's own settings, kept in the database from the floorplan on

# Repair buffers nets into and over hardened blocks against crosstalk, which
# no limit asks for. At the top that added 14,000 buffers at global route.
set_signoff_parts -noise_cures 0
