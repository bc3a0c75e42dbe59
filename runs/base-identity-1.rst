Base layouts of release 1.3
===========================

base-identity-1 records the sha256 of the eight base layouts of release 1.3, so that release 1.4,
which leaves ``rtl/``, the flow and the four base configurations as they are, can show that its
rebuilt base layouts are release 1.3's. The layouts are read from the kept build folder of
signoff-make-6, the clean ``make signoff`` of the build commit e6e5fe0, which gave SIGNOFF PASS at
all four configurations.

.. code-block:: text

   python3 checks/base_identity.py write flow/base_layouts.tsv <kept build of signoff-make-6> \
     --source "the kept build of signoff-make-6, the clean make signoff of e6e5fe0 (release 1.3)"

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - sha256
   * - ``slice/final.def``
     - ``18add3e56e161397578fb57d0f74f5aa7820cabf1b14d122f205bcc572f82e4d``
   * - ``slice/final.gds``
     - ``ef082c7e103d88bef1a96eb6556b62d4e3eb47f727510ceaf1bde0db170c510c``
   * - ``top/final.def``
     - ``b4d212cd6a29c79baf1b731ca3478aa826c1db946e755f28b53714e608bbb6a4``
   * - ``top/final.gds``
     - ``1522771b7b6879f62671428661be5e8b3b88fc452855d923387a037eb7fce7cd``
   * - ``eco/slice/final.def``
     - ``cb062f40d06d34ea1bc231f23e0ae4f1caaf2a33747c42b7a96dc89c796ff4d0``
   * - ``eco/slice/final.gds``
     - ``ca12f8837b586941a9be33eb169991526ddc5b574a42b3b666695a0ec2edf83d``
   * - ``eco/top/final.def``
     - ``bb802856201bea3129f76219a39838e88e40968edea1901478a82ea1b6ab8e9c``
   * - ``eco/top/final.gds``
     - ``7c306dd57eb98d6dfebaac0aa5e2df428333eec146539eb13c990b6ef1f7afe3``

Plain ``sha256sum`` gives the same sums. The slice's and the top's DEF sums equal those in the
GDS stage records (``gds.sha``) of that build, which the flow wrote when it streamed each GDS.

GDS dates
---------

A GDS stream can carry a modification and an access date in every BGNLIB and BGNSTR record. The
GDS merge of both levels writes with KLayout's timestamps turned off, and a walk over every record
of the four files found 181 dated records in each slice GDS and 209 in each top GDS, all with zero
dates. Two writes of the slice's GDS from the same DEF, a minute apart, were equal byte for byte,
and equal to the recorded file, and so was the integration build's slice GDS, written on another
day.

The check does not rely on this. For each GDS it also hashes the stream with the 24 date bytes of
every BGNLIB and BGNSTR record set to zero (``content_sha256`` in the record, equal to the file's
sum here). A GDS whose file sum differs but whose content sum matches is reported as equal but for
its dates and passes, and any other difference fails.

Check and failing cases
-----------------------

``make check-base-identity`` compares a build's eight layouts with the record, and ``make signoff``
runs it after ``build-eco``. It passed on the kept build of signoff-make-6 and on the integration
build of 3840e98 (integration-1), from which release 1.3's metal trials started:

.. code-block:: text

   base identity: /var/cache/botein-build/eco/top/final.gds equal
   base identity: PASS, 8 layouts equal to flow/base_layouts.tsv

``make check-base-identity-bad`` runs the check on three folders of links to the build's layouts,
each with one layout replaced, and passed on the kept build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Must
     - Result
   * - slice GDS with one byte of an XY record changed
     - fail
     - failed: ``byte/slice/final.gds DIFFERS``
   * - top DEF missing
     - fail
     - failed: ``missing/top/final.def missing``
   * - slice ECO GDS with its BGNLIB dates set
     - pass
     - passed: ``equal but for its GDS dates (1 set)``

The check takes about 20 seconds, most of it in reading the two top GDS files. Not run here: the
check on a clean build of release 1.4, which ``make signoff`` does.
