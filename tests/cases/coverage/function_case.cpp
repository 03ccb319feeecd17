// Line points inside a function

#include "Vfunction_case.h"
#include "verilated.h"
#include "verilated_cov.h"

#include <memory>

int main()
{
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<Vfunction_case>(context.get());
    while (!context->gotFinish()) {
        top->clk = !top->clk;
        top->eval();
        context->timeInc(1);
    }
    top->final();
    context->coveragep()->write("function_case.dat");
    return 0;
}
