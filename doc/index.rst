=======================
VOQ add-queue scheduler
=======================

The VOQ add-queue scheduler holds the fairness-eligible add queues of the
10 Gb/s RPR MAC for both ringlets, on sky130hd at 77.76 MHz. These documents
describe it.

* `VOQ add-queue scheduler specification <plan.html>`_ gives the function,
  units, memories, pipeline summary, meter and DRR arithmetic, clocks,
  resets, floorplan, power grid and the derivation of sizes and margins.
* `VOQ add-queue scheduler interface <interface.html>`_ specifies every
  port, word format, handshake and register, the reset behavior at the ports
  and the outcome wherever requests meet.
* `Pick pipeline and port schedule <pipeline.html>`_ gives the pick and
  enqueue pipelines cycle by cycle and the use of every SRAM port.
* `Protocol and pipeline models <models.html>`_ describes the model checks of
  block ownership and of the linked-list pipeline.
* `Design review <design_review.html>`_ lists the faults found in the plan,
  their fixes and the runs that cover them.
* `Integration notes <integration.html>`_ tells you how to connect, clock,
  reset, power and scan the block on the chip.
* `Layout flow library <library.html>`_ tells you what a block gives the
  layout flow, what the flow generates from the kit, how its fitted figures
  were fitted, and how to run its checks.
