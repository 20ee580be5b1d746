Releases
========

Each release is a commit on ``main``. A tag may name it too, but a clone
does not always carry tags, so the commit is what counts. Any release is
built and signed off again from a clone of its commit with an empty
``build/`` (a link to a folder of your own):

.. code-block:: sh

   git clone REPOSITORY dykhtau && cd dykhtau
   git checkout COMMIT
   mkdir -p /var/cache/dykhtau-COMMIT && ln -s /var/cache/dykhtau-COMMIT build
   make signoff

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - sign-off runs
     - what changed
   * - 1.0
     - ``f228898`` (tag ``v1.0``)
     - r17 (``make signoff``, layouts of commit 3d46ca1), r18 (``--release``)
     - first release: both levels signed off, hand-off views, integration
       notes

``main`` after release 1.0 is work toward release 1.1 and is no release:
it builds other layouts than 1.0's and has not been signed off in full
(``README.md`` gives its state).
