// Coverage dump for the top-level testbench

#include "Vtb_top__Dpi.h"
#include "verilated.h"
#include "verilated_cov.h"

#include <cstdio>
#include <cstdlib>
#include <string>

// Name the file after the scenario, in the folder that the environment gives,
// because every scenario runs from the top of the checkout
extern "C" int tb_coverage_write(const char* scenario)
{
    const char* folder = std::getenv("TB_COVERAGE_DIR");
    if (!folder || !*folder) {
        std::printf("tb_top: ERROR TB_COVERAGE_DIR is not set\n");
        return 1;
    }
    std::string name = scenario;
    size_t slash = name.find_last_of('/');
    if (slash != std::string::npos)
        name = name.substr(slash + 1);
    size_t dot = name.rfind(".scn");
    if (dot != std::string::npos)
        name = name.substr(0, dot);

    std::string path = std::string(folder) + "/" + name + ".dat";
    Verilated::threadContextp()->coveragep()->write(path);
    std::printf("tb_top: coverage written to %s\n", path.c_str());
    return 0;
}
