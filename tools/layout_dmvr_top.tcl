# Top layout settings

# Turn off repair's cures against crosstalk, which buffer the nets into and
# over the lanes for sharper edges. No limit of the specification and no
# sign-off check asks for them, and on release 1.0 they took most of the
# 15,552 buffers that repair added at global routing.
set_signoff_parts -noise_cures 0
