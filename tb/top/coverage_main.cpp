// ============================================================================
// coverage_main.cpp  Simulation loop of the line coverage build
// ============================================================================

#include <memory>

#include "Vrefit_top_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vrefit_top_tb> top{new Vrefit_top_tb{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Verilator merges the points of every instance of a module into one by
    // default. Keep them apart so that a shared module such as sync_bit is
    // counted in the unit that holds the instance.
    context->coveragep()->forcePerInstance(true);
    context->coveragep()->write();
    return 0;
}
