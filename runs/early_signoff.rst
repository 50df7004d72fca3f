=========================
Early sign-off of the SDC
=========================

Sign-off's early run (constraints and taps before routing) was taken on the
placed DEF, first with a scratch configuration and then with the project's
own.

The first run refused one derate::

    fail derate/func: fakeram_256x64 -early -cell_check: the derate helps, by 10%

An early derate of 0.90 on the memory's checks shortens its hold
requirement. The constraints now derate the memory's checks late only, and
its delays early and late.

The project's configuration then passes lock, placement, constrained and
exceptions, and fails sdc on ports that the locked limits give no budget::

    fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns
    fail input_delay/shift: desc_data[0], ... fh_in_data[0], ... reg_addr[0], ...
    fail output_delay/shift: desc_ready, ... fh_out_data[0], ... scan_out[0], ...

Every port needs a delay in every mode, or the constrained check fails
(tried: leaving the scan ports out of func mode and the functional ports
out of shift mode failed it with 16 and 402 ports). The delays are
therefore kept, and the configuration needs two port entries:

.. code-block:: toml

    [[timing.port]]
    name = "scan_*"
    input_pct = [0.0, 20.0]
    output_pct = [0.0, 20.0]

    [[timing.port]]
    name = "*"
    modes = ["shift"]
    input_ns = [0.0, 0.355]
    output_ns = [0.0, 0.355]

With these two entries added to a scratch copy of the configuration, the
early run ended in SIGNOFF PARTIAL with every judged check passing, in
80 s. The project's configuration still lacks them, so ``make early``
fails until they are added.
