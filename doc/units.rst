Pamir-CLU unit boundaries
=========================

The units of the Pamir-CLU specification meet at the boundaries below. All
signals are on ``clk_core`` unless a row says otherwise, all handshakes move a
transfer on a rising edge with ``valid`` and ``ready`` both high, and a
``valid`` never waits for ``ready``. Bus arrays are flattened, element ``i``
in bits ``[W*i +: W]``. Shared constants and field positions are in
``rtl/clu_pkg.sv``.

Core reset is ``rst_core_n`` and front-end reset is ``rst_fe_n``, the outputs
of the two ``clu_reset_sync`` instances.

Hit stream (hit FIFO read side to ``clu_labeler``)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir at labeler
     - function
   * - ``hit_valid``
     - in
     - a word is waiting
   * - ``hit_word[31:0]``
     - in
     - ``{eoe, trigger[6:0], fe_data[23:0]}``
   * - ``hit_ready``
     - out
     - the labeler takes the word

Configuration (``clu_labeler`` and ``clu_config``)
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - function
   * - ``cfg_we``, ``cfg_reg[7:0]``, ``cfg_data[11:0]``
     - labeler
     - one pulse for each configuration word, in stream order
   * - ``cfg_threshold[11:0]``, ``cfg_size_limit[7:0]``,
       ``cfg_charge_limit[11:0]``
     - config
     - register values; the labeler takes them at an event's first hit
   * - ``err_labels_set``, ``err_maxima_set``
     - labeler
     - one pulse at an overflow
   * - ``lab_idle``
     - labeler
     - no event open and the cluster queue empty

The labeler itself acts on ``STATUS_REQUEST`` (a token) and ``BIST_START``
(ends an open event, pushes a token, then takes no word until
``core_restart``). ``clu_config`` acts on ``ERROR_CLEAR``.

Cluster queue (``clu_labeler`` to ``clu_filter``)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - function
   * - ``cq_valid``, ``cq_ready``
     - handshake
   * - ``cq_type[2:0]``
     - ``CQ_CLUSTER`` 0, ``CQ_START`` 1, ``CQ_END`` 2, ``CQ_STATUS`` 3,
       ``CQ_BIST`` 4
   * - ``cq_tag[3:0]``
     - event tag (event number modulo 16)
   * - ``cq_root[7:0]``
     - root label of a cluster
   * - ``cq_data[63:0]``
     - a cluster's statistics entry, or a start token's
       ``{charge_limit[11:0], size_limit[7:0], trigger[6:0]}`` in bits 26:0;
       release 2.1 adds ``min_charge[11:0]`` in bits 38:27, which are 0 in a
       2.0 start token

Statistics entry fields: ``[7:0]`` pad count (saturating), ``[27:8]`` charge
sum (saturating), ``[33:28]`` ``rmin``, ``[39:34]`` ``rmax``, ``[46:40]``
``cmin``, ``[53:47]`` ``cmax``, ``[61:54]`` live maxima, ``[62]`` overflowed,
``[63]`` 0.

``eng_idle`` (from ``clu_split`` and ``clu_filter``) is high when they hold no
cluster or token and every record they made has been taken by the formatter;
``clu_config`` reads it for ``idle``. The labeler takes the tag, root and top
row of the clusters in the queue, the filter's output register and the
engine's contexts (``hold_tag``, ``hold_any``, ``hold_root``, ``hold_row``
from ``clu_split``) to hold back the pads of an event that would overwrite
what the engine still reads of the event before.

Frame (``clu_frame``)
---------------------

Frame word: ``[31:28]`` tag, ``[27:20]`` label, ``[19:12]`` maxima index,
``[11:0]`` charge. Pad (r, c) is in bank ``4 (r mod 2) + (c mod 4)`` at word
``20 (r div 2) + (c div 4)``.

The labeler and the engine each present one request per bank per cycle. The
frame grants in the order labeler, engine, scrubber, and returns read data
three cycles after a granted read. ``clu_split`` raises ``fetch_wait`` while a
segment of its box fetch, with room in its queue, waits for a bank, and
``pamir_clu`` then withholds the hit FIFO's word from the labeler in every
other cycle (``hit_valid`` and the FIFO's read low), so that the labeler's
reads leave the engine banks.

.. list-table:: Engine port
   :header-rows: 1

   * - signal
     - dir at frame
     - function
   * - ``efr_req[7:0]``, ``efr_addr[8*9-1:0]``
     - in
     - read request per bank
   * - ``efr_gnt[7:0]``
     - out
     - granted in the same cycle
   * - ``efr_rvalid[7:0]``, ``efr_rdata[8*32-1:0]``
     - out
     - data of the read granted three cycles earlier

``frame_clear_req`` (pulse) starts a clear, and ``frame_ready`` is low from
reset or a clear request until the clear is done.

Root map and maxima (``clu_labeler`` to ``clu_split``)
------------------------------------------------------

``root_map[256*8-1:0]`` gives the root of every label. The entry of a label in
a closed cluster does not change until the next event's first hit.

.. list-table:: Maxima read port
   :header-rows: 1

   * - signal
     - dir at labeler
     - function
   * - ``mx_req``, ``mx_addr[7:0]``
     - in
     - read request
   * - ``mx_gnt``
     - out
     - granted in the same cycle, below the labeler's own accesses
   * - ``mx_rvalid``, ``mx_rdata[31:0]``
     - out
     - three cycles after the grant; ``[31]`` live, ``[23:12]`` pad address,
       which the engine compares with the pad's place in the box, ``[11:0]``
       charge

Records (``clu_split`` to ``clu_out_fmt``)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - function
   * - ``ph_valid``, ``ph_ready``
     - handshake
   * - ``ph_type[2:0]``
     - ``PH_PHOTON`` 0, ``PH_START`` 1, ``PH_END`` 2, ``PH_STATUS`` 3,
       ``PH_BIST`` 4
   * - ``ph_kind[1:0]``, ``ph_centroid[15:0]``, ``ph_charge[12:0]``
     - a photon word's fields
   * - ``ph_trigger[6:0]``
     - a start token's trigger number

BIST (``clu_bist`` to the macros)
---------------------------------

Each group of macros gets one set of BIST inputs, driven from registers in
``clu_bist``: ``bist_fr_*`` for the eight frame banks, ``bist_st_*`` for
``u_stats``, ``bist_mx_*`` for ``u_maxima``, and the FIFOs' own. The set is
``*_en``, ``*_men``, ``*_wen``, ``*_ren``, ``*_addr``, ``*_din``. Read data
return as the wrappers' registered outputs (``fr_dout_q[8*32-1:0]``,
``st_dout_q[63:0]``, ``mx_dout_q[31:0]``), two cycles after the request
registers change. ``core_restart`` (pulse, from ``clu_bist``) restarts event
numbering in the labeler after a run.

Memory wrappers
---------------

``clu_sram_1p #(WORDS, BITS)`` and ``clu_sram_2p #(WORDS, BITS)`` pick the
kit macro of that size, tie ``*_DLY`` to 1 and the bit masks to all ones
unless a masked write is asked for, hold every macro enable low while
``scan_en`` is high, and register ``DOUT`` in ``dout_q`` with no logic between
(clocked by the port's functional clock).
