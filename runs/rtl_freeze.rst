==========================================
RTL freeze
==========================================

The RTL is frozen at commit ``0dc8dbb``, the last change to ``rtl/`` before
the single change listed at the end of this record. The runs R02 and R03 were made on this RTL and called for no further RTL change:
timing is met at both levels, equivalence and the RTL comparison pass at
both levels, and the benches cover the RTL to the sign-off bar. Later RTL
changes need a reason from a report, a review or a failing test. From this
commit on, continuous integration runs coverage at both levels.

The coverage at freeze is given below, from the sign-off runs R02 and R03.

============  ===========  ==============  ==================================
Level         Lines        Branches        Run
============  ===========  ==============  ==================================
bloom_bank    100%         100%            R02, ``6b40119``
classifier    99.5%        97.4%           R03, ``d95e004``
============  ===========  ==============  ==================================

The routed outlines that the partition's 52% utilization gives are listed
below.

============  ======================  ==============  =====================
Level         Die (um)                Area (um2)      Run
============  ======================  ==============  =====================
bloom_bank    93.852 x 110.430        10,364          R02, ``6b40119``
classifier    982.476 x 245.700       241,394         R03, ``d95e004``
============  ======================  ==============  =====================

One change was made after the freeze, with the reason given in the
following table.

=====================  ==============================================  ==========================================
File                   Change                                          Reason
=====================  ==============================================  ==========================================
``rtl/reset_sync.sv``  scan bypass built from a kept ``AO22x2`` and    *Header-rule stage: top floorplan and
                       ``INVx1`` (RVT) in place of a ``?:``, same      flow*, section 8.3
                       function
=====================  ==============================================  ==========================================
