Host protocol
=============

The host controls the image with requests carried in UDP datagrams and the
image answers each one with a response. A request names its sequence number
and the epoch of the last response that the host saw. The image executes
every sequence number at most once, answers a repeated request from a cached
copy of its response, and refuses without effect a request whose epoch is
not its own. The rules that make this hold across loss, duplication,
reordering and resets are given under Sequence and epoch rules.

Transport
---------

Requests are sent to UDP port 22340 (0x5744) of the image's IPv4 address.
The response goes from that port to the source address and port of the
request. Every request and response is one datagram of at most 1,472 bytes
of UDP payload, so no IPv4 fragment is ever needed. Datagrams to other ports,
with a UDP payload shorter than 20 bytes or with a wrong magic number, are
dropped without a response.

All fields are big-endian. Byte 0 is the first byte of the UDP payload.

Request
-------

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Content
   * - 0 to 1
     - ``MAGIC``
     - 0x5744
   * - 2
     - ``VERSION``
     - 0x01
   * - 3
     - ``KIND``
     - 0x01 register batch, 0x02 snapshot block read, 0x03 set boot tag
   * - 4 to 7
     - ``EPOCH``
     - the epoch of the last response the host saw, or 0 to ask for the
       epoch
   * - 8 to 11
     - ``SEQUENCE``
     - the host's sequence number
   * - 12 to 13
     - ``COUNT``
     - number of operations (0 to 64) for a register batch, 0 otherwise
   * - 14 to 15
     - ``PARAMETER``
     - block number for a snapshot block read, boot tag for set boot tag,
       0 otherwise
   * - 16 to 19
     - reserved
     - sent as 0, ignored
   * - 20 to 20 + 8 ``COUNT`` - 1
     - operations
     - register batch only, see Operations

A request whose length is not exactly 20 + 8 ``COUNT`` bytes, whose
``VERSION`` or ``KIND`` is unknown, or whose ``COUNT`` exceeds 64 is
malformed. For a snapshot block read or a set boot tag, ``COUNT`` is used
only in these checks, and the bytes after byte 19 are ignored.

Response
--------

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Content
   * - 0 to 1
     - ``MAGIC``
     - 0x5744
   * - 2
     - ``VERSION``
     - 0x01
   * - 3
     - ``KIND``
     - copied from the request
   * - 4 to 7
     - ``EPOCH``
     - the image's current epoch
   * - 8 to 11
     - ``SEQUENCE``
     - copied from the request
   * - 12 to 13
     - ``COUNT``
     - number of operation results that follow
   * - 14
     - ``STATUS``
     - request status, see below
   * - 15
     - ``FLAGS``
     - bit 0 ``REPEAT``, set when the response is the cached copy; bit 1
       ``LAST_VALID``, set when ``LAST`` holds a sequence number
   * - 16 to 19
     - ``LAST``
     - the last sequence number executed in the current epoch, 0 when
       ``LAST_VALID`` is clear
   * - 20 onwards
     - results
     - operation results of a register batch, or 1,024 bytes of a snapshot
       block

.. list-table:: Request status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``EXECUTED``
     - the request has been executed, now or on an earlier copy
   * - 1
     - ``STALE_EPOCH``
     - ``EPOCH`` differs from the image's epoch, nothing was done
   * - 2
     - ``OUT_OF_SEQUENCE``
     - ``SEQUENCE`` is neither the last executed number nor the next one,
       nothing was done
   * - 3
     - ``MALFORMED``
     - the request is malformed, nothing was done
   * - 4
     - ``REFUSED``
     - the request was executed and refused as a whole (snapshot block not
       yet captured, boot tag already set)

Only a response with status ``EXECUTED`` or ``REFUSED`` is cached. The other
three carry no results (``COUNT`` is 0) and are never cached.

Operations
----------

A register batch holds up to 64 operations, each one transaction on the
register bus. Operations are run in order. When an operation ends with a
nonzero bus status, the remaining operations are not run and are reported
with status 4. The request status is ``EXECUTED`` in every case, and the
host reads the outcome from the operation results.

.. list-table:: Operation in a request
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - 0x00 read, 0x01 write
   * - 1
     - 0
   * - 2 to 3
     - register word address
   * - 4 to 7
     - write data, 0 for a read

.. list-table:: Operation result in a response
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - copied from the request
   * - 1
     - operation status: 0 to 3 as ``reg_status`` of the register bus, 4 not
       run
   * - 2 to 3
     - copied from the request
   * - 4 to 7
     - ``reg_read_data`` for a read or a timed command, 0 otherwise and when
       not run

A response to a batch of ``COUNT`` operations is 20 + 8 ``COUNT`` bytes,
at most 532.

Snapshot block read
-------------------

``PARAMETER`` selects block ``B`` (0 to 127) of the captured snapshot. The
response carries 1,024 bytes after the header: snapshot samples 8B to 8B + 7
in order, and within each sample inputs 0 to 31, each as calibrated I then
Q in 16 bits. ``COUNT`` is 0. When no capture has completed since the last
arming, the status is ``REFUSED`` and no data follow. A ``PARAMETER`` above
127 is malformed.

Set boot tag
------------

``PARAMETER`` is a nonzero tag of the host's choice. When the tag half of
the epoch is zero, the request sets it, so the epoch changes, and the
response carries the new epoch. When the tag half is already nonzero, or
``PARAMETER`` is 0, the status is ``REFUSED`` and the epoch stays.

Epoch
-----

The epoch is 32 bits. Bits 31 to 16 are the boot tag and bits 15 to 0 count
the resets of the host port since the image was configured. The count is 0
at configuration and increases by one at the end of every reset of
``clk_eth``, the one that follows configuration included, stepping from
0xFFFF to 0x0001. The boot tag is 0 after
configuration and is set by the host. An epoch is therefore never 0, and a
request with epoch 0 is always refused as stale, which the host uses to
learn the epoch and ``LAST``.

Sequence and epoch rules
------------------------

The image keeps its epoch ``E``, the last sequence number executed ``L`` in
that epoch (or none) and the cached response of ``L``. A request with epoch
``e`` and sequence number ``s`` is handled as follows:

1. When ``e`` is not ``E``, the response is ``STALE_EPOCH``.
2. Otherwise, when the request is malformed, the response is ``MALFORMED``.
3. Otherwise, when ``L`` is defined and ``s`` equals ``L``, the cached
   response is sent again with ``REPEAT`` set.
4. Otherwise, when ``L`` is none or ``s`` equals ``L`` + 1 modulo
   2\ :sup:`32`, the request is executed, ``L`` becomes ``s`` and the new
   response replaces the cached one.
5. Otherwise the response is ``OUT_OF_SEQUENCE``.

A snapshot block repeated from the cache is read from the snapshot buffer
again. Its data cannot differ from the first copy, because only a later
sequence number can re-arm the snapshot.

Requests are handled one at a time in order of arrival. Every reset of
``clk_eth`` loses ``L`` and the cache and changes the epoch, so a request
sent before the reset can never execute after it.

Host procedure
--------------

The host keeps one request outstanding. It sends that request again,
unchanged, until a response with the same ``SEQUENCE`` and ``KIND``
arrives. Any other response is discarded, and its ``EPOCH`` is not adopted.

.. list-table::
   :header-rows: 1

   * - Status of the matching response
     - Host action
   * - ``EXECUTED``, ``REFUSED``
     - the request is complete; the next one uses ``SEQUENCE`` + 1
   * - ``STALE_EPOCH``
     - the image has lost its state, and whether the request executed is
       unknown; the host adopts ``EPOCH``, reads back whatever the request
       changed and continues with ``SEQUENCE`` + 1
   * - ``OUT_OF_SEQUENCE``
     - the host and image are out of step (after a restart of the host
       software, or a second host); the request did not execute and the
       host continues with ``LAST`` + 1
   * - ``MALFORMED``
     - the request did not execute and is a software fault

A request is never sent again under an epoch other than the one it was
first sent with. After learning a new epoch, the host may re-issue the work
of an abandoned request only as a new sequence number, and only once it has
read back that the work is not done. When the tag half of an adopted epoch
is zero, the image has been configured since the host last set a tag, and
the host sends a set boot tag request, with a tag that it has not used
before, ahead of any other request. A ``STALE_EPOCH`` response to that
request whose ``EPOCH`` carries the host's tag shows that it was executed.

The first request after the host software starts has epoch 0 and no
operations. Its ``STALE_EPOCH`` response gives ``EPOCH`` and ``LAST``.
