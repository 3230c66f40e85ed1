# The layout tool buffers nets that run over or into hardened blocks, and resets, against
# crosstalk from their neighbours. No sign-off check asks for that, and on the top it took
# about 10,000 buffers (run top-18). The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
