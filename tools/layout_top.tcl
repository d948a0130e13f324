# The router's repairs buffer nets into and over hardened blocks against
# crosstalk, which no limit of the project asks for. At the top that put
# 46,000 buffers into the channels on global routes and left them congested,
# so those cures are off at this level.
set_signoff_parts -noise_cures 0
